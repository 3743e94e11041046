# LVDS capture, its ECP5 primitive models and the ADC model

CAPTURE_RTL    ?= rtl/capture
CAPTURE_MODELS ?= sim/ecp5
CAPTURE_BUILD  := $(BUILD)/capture
CAPTURE_POWERUPS ?= 24

capture_rtl_files = rtl/pkg/dso_pkg.sv rtl/lib/sync_bit.sv \
  $(addprefix $(CAPTURE_RTL)/,capture_io.sv capture_lanes.sv \
    capture_fifo.sv capture_align.sv capture_spi.sv capture_ctrl.sv adc_capture.sv)
capture_model_files = $(addprefix $(CAPTURE_MODELS)/,DELAYF.v IDDRX2F.v CLKDIVF.v ECLKSYNCB.v)
capture_verilator = verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: check-lint-capture check-synth-capture check-pack-capture check-unit-capture check-unit-ecp5-models \
  ooc-capture

check-lint-capture:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps $(CAPTURE_RTL)/capture_lint.vlt \
	  $(capture_rtl_files) $(capture_model_files) --top-module adc_capture

# The unit has exactly three block RAMs (the two buffer copies and the training
# results) and no multiplier
check-synth-capture:
	mkdir -p $(CAPTURE_BUILD)/synth
	yosys -q -l $(CAPTURE_BUILD)/synth/synth.log -p "read_slang $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(capture_rtl_files) --top adc_capture; synth_ecp5 -nowidelut -top adc_capture \
	  -json $(CAPTURE_BUILD)/synth/adc_capture.json; tee -o $(CAPTURE_BUILD)/synth/stat.txt stat"
	grep -q 'TRELLIS_FF' $(CAPTURE_BUILD)/synth/stat.txt
	grep -Eq '^ +3 +DP16KD$$' $(CAPTURE_BUILD)/synth/stat.txt
	! grep -E 'MULT18X18D|PDPW16KD|ALU54B' $(CAPTURE_BUILD)/synth/stat.txt
	! grep -E '^(Latch inferred|Warning: found logic loop)' $(CAPTURE_BUILD)/synth/synth.log

# The SYNC launch register must be packed into the output register of its I/O
# cell. The unit is synthesized as flow/synth.sh does and packed on the ADC 0 pins.
check-pack-capture:
	mkdir -p $(CAPTURE_BUILD)/pack
	sed -n -E '/"adc0_(d\[|dco|sync)/s/adc0_/adc_/p' constraints/dso.lpf > $(CAPTURE_BUILD)/pack/pins.lpf
	yosys -q -l $(CAPTURE_BUILD)/pack/synth.log -p "read_slang $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(capture_rtl_files) --top adc_capture; hierarchy -top adc_capture; proc; flatten; \
	  setattr -set keep 1 a:syn_useioff %ci1:+\$$dff[Q] t:\$$dff %i; \
	  synth_ecp5 -nowidelut -top adc_capture -json $(CAPTURE_BUILD)/pack/adc_capture.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(CAPTURE_BUILD)/pack/adc_capture.json \
	  --lpf $(CAPTURE_BUILD)/pack/pins.lpf --lpf-allow-unconstrained --pack-only \
	  --write $(CAPTURE_BUILD)/pack/packed.json --log $(CAPTURE_BUILD)/pack/pack.log --quiet 2> /dev/null \
	  || { grep -E '^ERROR' $(CAPTURE_BUILD)/pack/pack.log; exit 1; }
	python3 tb/unit/capture/sync_ioff_check.py $(CAPTURE_BUILD)/pack/packed.json adc_sync --clock clk_trig

check-unit-capture:
	mkdir -p $(CAPTURE_BUILD)/unit
	$(capture_verilator) --top-module tb_capture -Mdir $(CAPTURE_BUILD)/unit/obj \
	  $(capture_rtl_files) $(capture_model_files) tb/models/adc_model.sv \
	  tb/unit/capture/tb_capture.sv -o tb_capture
	timeout 900 $(CAPTURE_BUILD)/unit/obj/tb_capture +powerups=$(CAPTURE_POWERUPS) \
	  | tee $(CAPTURE_BUILD)/unit/tb_capture.log
	grep -q '^PASS tb_capture' $(CAPTURE_BUILD)/unit/tb_capture.log

check-unit-ecp5-models:
	mkdir -p $(CAPTURE_BUILD)/models
	$(capture_verilator) --top-module tb_ecp5_models -Mdir $(CAPTURE_BUILD)/models/obj \
	  $(capture_model_files) tb/unit/capture/tb_ecp5_models.sv -o tb_ecp5_models
	timeout 60 $(CAPTURE_BUILD)/models/obj/tb_ecp5_models | tee $(CAPTURE_BUILD)/models/tb_ecp5_models.log
	grep -q '^PASS tb_ecp5_models' $(CAPTURE_BUILD)/models/tb_ecp5_models.log

# Out-of-context timing of the capture units, outside CI
ooc-capture:
	flow/ooc/capture.sh
