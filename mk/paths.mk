# Routed path report on a small design: the dump must agree with nextpnr's own worst path,
# and a dump made 1 ns faster or without the clock must fail
PATHS_OUT := $(BUILD)/paths-fixture
PATHS_CASE := tests/cases/paths

.PHONY: check-paths-report check-paths-report-bad

$(PATHS_OUT)/report.json: $(PATHS_CASE)/adder_pair.sv $(PATHS_CASE)/adder_pair.lpf flow/path_dump.py
	@mkdir -p $(@D)
	yosys -q -p "read_slang $(PATHS_CASE)/adder_pair.sv --top adder_pair; synth_ecp5 -top adder_pair -json $(@D)/pair.json"
	DSO_PATHS=$(@D)/paths.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
	  --json $(@D)/pair.json --lpf $(PATHS_CASE)/adder_pair.lpf --lpf-allow-unconstrained \
	  --out-of-context --report $@ --post-route flow/path_dump.py --log $(@D)/pnr.log --quiet

check-paths-report: $(PATHS_OUT)/report.json
	python3 flow/paths_report.py $(PATHS_OUT)/paths.json $< --clock clk | tee $(PATHS_OUT)/good.txt
	grep -q '^## clk: worst register path .* agrees with' $(PATHS_OUT)/good.txt
	grep -q '^| [0-9.]* | -\?[0-9.]* | [0-9]* | [0-9]* |' $(PATHS_OUT)/good.txt

check-paths-report-bad: $(PATHS_OUT)/report.json
	python3 -c "import json,sys; d=json.load(open(sys.argv[1])); d['clk'][0]['delay_ns'] -= 1.0; \
	  json.dump(d, open(sys.argv[2], 'w'))" $(PATHS_OUT)/paths.json $(PATHS_OUT)/fast.json
	! python3 flow/paths_report.py $(PATHS_OUT)/fast.json $< --clock clk > $(PATHS_OUT)/fast.txt
	grep -q '^FAIL clk: the path dump differs from nextpnr' $(PATHS_OUT)/fast.txt
	! python3 flow/paths_report.py $(PATHS_OUT)/paths.json $< --clock other > $(PATHS_OUT)/missing.txt
	grep -q '^FAIL other: missing' $(PATHS_OUT)/missing.txt
