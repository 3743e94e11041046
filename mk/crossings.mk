# Crossing checks on a small two-clock design: the routed check, the same run against a planted
# slow bound and on a copy with a LUT in front of a synchronizer, and the netlist check of the
# synchronizer inputs on the whole design and on both copies of the small one
XING_OUT := $(BUILD)/crossings
XING_RTL := rtl/lib/reset_bridge.sv rtl/lib/async_fifo.sv rtl/lib/sync_bit.sv rtl/sys/reset_sync.sv \
  tests/cases/crossings/crossing_pair.sv
XING_LOGIC := -G LEVEL_THROUGH_LOGIC=1

.PHONY: check-crossings check-crossings-bad check-crossings-logic-bad check-sync-inputs check-sync-inputs-bad

# The checks run side by side, so each routes the design in a folder of its own
$(XING_OUT)/logic/report.json: XING_PARAMETERS := $(XING_LOGIC)
$(XING_OUT)/%/report.json: $(XING_RTL) tests/cases/crossings/crossing_pair.lpf flow/crossing_dump.py
	@mkdir -p $(@D)
	yosys -q -p "read_slang $(XING_RTL) --top crossing_pair $(XING_PARAMETERS); synth_ecp5 -top crossing_pair -json $(@D)/pair.json"
	DSO_CROSSINGS=$(@D)/paths.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
	  --json $(@D)/pair.json --lpf tests/cases/crossings/crossing_pair.lpf --lpf-allow-unconstrained \
	  --out-of-context --report $@ --post-route flow/crossing_dump.py \
	  --log $(@D)/pnr.log --quiet

check-crossings: $(XING_OUT)/good/report.json
	python3 flow/crossings.py $(XING_OUT)/good/paths.json $<

# A setup time of 7.2 ns leaves a bound of 0.3 ns at 125 MHz, which every gray pointer misses
# (routed pointer paths of this design take 0.8 to 1 ns)
check-crossings-bad: $(XING_OUT)/bad/report.json
	! python3 flow/crossings.py $(XING_OUT)/bad/paths.json $< --setup 7.2 > $(XING_OUT)/bad/table.txt
	grep -q "gray pointer .* MISS" $(XING_OUT)/bad/table.txt

check-crossings-logic-bad: $(XING_OUT)/logic/report.json
	! python3 flow/crossings.py $(XING_OUT)/logic/paths.json $< > $(XING_OUT)/logic/table.txt
	cat $(XING_OUT)/logic/table.txt
	grep -Eq '^crossings: FAIL synchronizer through logic: (level|mark)_fast_TRELLIS_FF_Q to level_sync.meta_TRELLIS_FF_Q.DI through 1 LUT' \
	  $(XING_OUT)/logic/table.txt
	grep -q ' 1 failures$$' $(XING_OUT)/logic/table.txt

check-sync-inputs:
	flow/synth.sh
	python3 flow/sync_inputs.py $(TOP_OUT)/dso_top.json

SYNC_INPUTS_OUT := $(BUILD)/sync-inputs

check-sync-inputs-bad: $(XING_RTL)
	@mkdir -p $(SYNC_INPUTS_OUT)
	yosys -q -p "read_slang $(XING_RTL) --top crossing_pair; synth_ecp5 -top crossing_pair -json $(SYNC_INPUTS_OUT)/good.json"
	yosys -q -p "read_slang $(XING_RTL) --top crossing_pair $(XING_LOGIC); synth_ecp5 -top crossing_pair -json $(SYNC_INPUTS_OUT)/logic.json"
	python3 flow/sync_inputs.py $(SYNC_INPUTS_OUT)/good.json
	! python3 flow/sync_inputs.py $(SYNC_INPUTS_OUT)/logic.json > $(SYNC_INPUTS_OUT)/logic.txt
	cat $(SYNC_INPUTS_OUT)/logic.txt
	grep -q '^sync_inputs: FAIL level_sync.meta (clk_slow) fed through LUT4 .*, from level_fast (clk_fast), mark_fast (clk_fast)$$' \
	  $(SYNC_INPUTS_OUT)/logic.txt
	[ $$(grep -c '^sync_inputs: FAIL ' $(SYNC_INPUTS_OUT)/logic.txt) -eq 1 ]
