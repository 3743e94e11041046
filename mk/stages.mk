# Ethernet reset stages moved after placement (flow/reset_stages.py) on a small design:
# stages put at the far edge are brought back among their loads and routed, and copies
# that a LUT reads too must be refused
STAGES_OUT  := $(BUILD)/reset-stages
STAGES_CASE := tests/cases/reset_stages/reset_stages.sv
STAGES_PNR  := DSO_RESET_COPIES='^copy' nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pre-route tests/cases/reset_stages/scatter.py --pre-route flow/reset_stages.py

.PHONY: check-reset-stages check-reset-stages-bad

check-reset-stages:
	@mkdir -p $(STAGES_OUT)
	yosys -q -p "read_slang $(STAGES_CASE) --top reset_stages; synth_ecp5 -top reset_stages -json $(STAGES_OUT)/good.json"
	$(STAGES_PNR) --json $(STAGES_OUT)/good.json --log $(STAGES_OUT)/good.log > $(STAGES_OUT)/good.txt 2>&1
	cat $(STAGES_OUT)/good.txt
	grep -q '^scatter: 3 stages moved to column 120' $(STAGES_OUT)/good.txt
	test "$$(grep -Ec '^reset_stages: rst_eth_stage.*, 16 loads, moved from \(120, .* farthest load [0-9]{2} tiles before and [0-9] after' $(STAGES_OUT)/good.txt)" = 3
	grep -q 'Info: Max frequency for clock .*PASS' $(STAGES_OUT)/good.log

check-reset-stages-bad:
	@mkdir -p $(STAGES_OUT)
	yosys -q -p "read_slang $(STAGES_CASE) --top reset_stages_lut; synth_ecp5 -top reset_stages_lut -json $(STAGES_OUT)/bad.json"
	! $(STAGES_PNR) --json $(STAGES_OUT)/bad.json --log $(STAGES_OUT)/bad.log > $(STAGES_OUT)/bad.txt 2>&1
	grep -q 'RuntimeError: reset_stages: copy.* feeds busy.*, not a flop.s data' $(STAGES_OUT)/bad.txt
