# Top-level make for the acquisition image. Every area has its own fragment in mk/.
BUILD ?= build
export BUILD

.PHONY: all test release
all: test

include $(sort $(wildcard mk/*.mk))

# CI runs this target (see README)
test:
	scripts/run_checks $(CHECKS)
