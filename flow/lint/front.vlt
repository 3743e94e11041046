`verilator_config

// Every unit imports the whole package and uses only some of its constants
lint_off -rule UNUSEDPARAM -file "*dso_pkg.sv"

// The settings record is shared by the chain, and each unit reads only its own fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/chain/corr_filter.sv" -match "*'settings'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/chain/edge_detect.sv" -match "*'settings'*"

// The last divider stage still carries the remainder and divisor, which the lookup does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/chain/edge_detect.sv" -match "*'last'*"
