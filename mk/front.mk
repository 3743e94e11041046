# Correction filter and edge detector: lint, unit testbenches, mapping and out-of-context timing

FRONT_OUT         := $(BUILD)/front
FRONT_PKG         := rtl/pkg/dso_pkg.sv
FRONT_CORR_FILTER ?= rtl/chain/corr_filter.sv
FRONT_EDGE_DETECT ?= rtl/chain/edge_detect.sv
FRONT_VERILATOR   := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: check-lint-front check-unit-corr_filter check-unit-edge_detect check-synth-front check-four-state-front ooc-front

check-lint-front:
	verilator --lint-only -Wall flow/lint/front.vlt $(FRONT_PKG) $(FRONT_CORR_FILTER) --top-module corr_filter
	verilator --lint-only -Wall flow/lint/front.vlt $(FRONT_PKG) $(FRONT_EDGE_DETECT) --top-module edge_detect

check-unit-corr_filter:
	rm -rf $(FRONT_OUT)/tb_corr_filter
	mkdir -p $(FRONT_OUT)
	$(FRONT_VERILATOR) --top-module tb_corr_filter -Mdir $(FRONT_OUT)/tb_corr_filter -o tb \
	  $(FRONT_PKG) $(FRONT_CORR_FILTER) tb/unit/corr_filter/tb_corr_filter.sv
	$(FRONT_OUT)/tb_corr_filter/tb > $(FRONT_OUT)/tb_corr_filter.log 2>&1 || (cat $(FRONT_OUT)/tb_corr_filter.log; false)
	cat $(FRONT_OUT)/tb_corr_filter.log
	grep -q '^PASS tb_corr_filter' $(FRONT_OUT)/tb_corr_filter.log

check-unit-edge_detect:
	rm -rf $(FRONT_OUT)/tb_edge_detect
	mkdir -p $(FRONT_OUT)
	$(FRONT_VERILATOR) --top-module tb_edge_detect -Mdir $(FRONT_OUT)/tb_edge_detect -o tb \
	  $(FRONT_PKG) $(FRONT_EDGE_DETECT) tb/unit/edge_detect/tb_edge_detect.sv
	$(FRONT_OUT)/tb_edge_detect/tb > $(FRONT_OUT)/tb_edge_detect.log 2>&1 || (cat $(FRONT_OUT)/tb_edge_detect.log; false)
	cat $(FRONT_OUT)/tb_edge_detect.log
	grep -q '^PASS tb_edge_detect' $(FRONT_OUT)/tb_edge_detect.log

# The filter must keep its 16 multipliers, the detector its three table EBRs
check-synth-front:
	mkdir -p $(FRONT_OUT)
	yosys -q -l $(FRONT_OUT)/corr_filter.synth.log \
	  -p "read_slang $(FRONT_PKG) $(FRONT_CORR_FILTER); synth_ecp5 -nowidelut -top corr_filter; tee -q -o $(FRONT_OUT)/corr_filter.stat stat"
	yosys -q -l $(FRONT_OUT)/edge_detect.synth.log \
	  -p "read_slang $(FRONT_PKG) $(FRONT_EDGE_DETECT); synth_ecp5 -nowidelut -top edge_detect; tee -q -o $(FRONT_OUT)/edge_detect.stat stat"
	! grep -E '^Latch inferred' $(FRONT_OUT)/corr_filter.synth.log $(FRONT_OUT)/edge_detect.synth.log
	! grep -E '^Warning: found logic loop' $(FRONT_OUT)/corr_filter.synth.log $(FRONT_OUT)/edge_detect.synth.log
	grep -Eq '^ +16 +MULT18X18D$$' $(FRONT_OUT)/corr_filter.stat
	! grep -Eq 'DP16KD|DPR16X4' $(FRONT_OUT)/corr_filter.stat
	grep -Eq '^ +3 +DP16KD$$' $(FRONT_OUT)/edge_detect.stat
	! grep -Eq 'TRELLIS_DPR16X4' $(FRONT_OUT)/edge_detect.stat
	! grep -Eq 'MULT18X18D' $(FRONT_OUT)/edge_detect.stat
	grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|MULT18X18D|DP16KD|TRELLIS_DPR16X4)$$' \
	  $(FRONT_OUT)/corr_filter.stat $(FRONT_OUT)/edge_detect.stat

# Placed and routed on the device, two seeds, outside CI
ooc-front:
	flow/ooc/front.sh

# Icarus, four-state: both units in series, no unknown output after reset
check-four-state-front:
	mkdir -p $(FRONT_OUT)
	iverilog -g2012 -o $(FRONT_OUT)/four_state.vvp $(FRONT_PKG) $(FRONT_CORR_FILTER) $(FRONT_EDGE_DETECT) \
	  tb/unit/edge_detect/tb_front_four_state.sv
	vvp -n $(FRONT_OUT)/four_state.vvp > $(FRONT_OUT)/four_state.log 2>&1 || (cat $(FRONT_OUT)/four_state.log; false)
	cat $(FRONT_OUT)/four_state.log
	grep -q '^PASS tb_front_four_state' $(FRONT_OUT)/four_state.log
