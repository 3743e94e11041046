These are the Murphi models of the segment manager (`segments.m`) and of the command sessions and replay of the register bridge (`commands.m`), checked with rumur (Debian package `rumur`). `make model` runs every configuration and fails unless each one finishes within five minutes with no error and every cover point reached. `make check-murphi-bad` sets one constant of a model to a broken value and fails unless the run stops on the expected property. The rules, sizes, simplifications and findings are in the segment manager and host protocol specifications.
