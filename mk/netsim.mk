# Netlist smoke run: the synthesized netlist with the ECP5 cell models in the top-level bench

NETSIM_OUT   := $(BUILD)/netsim
NETSIM_CASE  ?= tests/cases/netsim/readout_smoke.tb
NETSIM_LIMIT ?= 5000
NETSIM_JOBS  ?= 3
ECP5_LIB     := $(shell yosys-config --datdir)/ecp5

NETSIM_CELLS := tb/netsim/ecp5_cells.v
NETSIM_SV    := $(NETSIM_CELLS) tb/netsim/DP16KD.v tb/netsim/MULT18X18D.v tb/netsim/tb_netlist_dut.svh \
  tb/netsim/tb_netlist_bus.svh

# mk/tb.mk is read after this file, so the bench's inputs are listed here for the rules
NETSIM_DEPS  := $(NETSIM_SV) $(wildcard rtl/*/*.sv sim/ecp5/*.v sim/ecp5/*.sv tb/models/*.sv tb/top/*) \
  model/gen/link.cpp model/gen/code8b10b.cpp model/include/dso_model.h $(BUILD)/cmodel/libdsomodel.a

# Build id of the netlist, as flow/synth.sh sets it
NETSIM_BUILD_ID ?= $(shell git rev-parse --short=8 HEAD 2>/dev/null || echo 00000000)

# The bench of mk/tb.mk without the debug bus master, so that the RTL copy keeps its JTAG
# master as the netlist does
NETSIM_VERILATOR = verilator --cc --exe --timing -O2 --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-WAITCONST \
  -Wno-SPECIFYIGN -Wno-INITIALDLY $(TB_DEFINES) +define+TB_NETLIST \
  +define+TB_BUILD_ID=32\'h$(NETSIM_BUILD_ID) \
  -I$(ECP5_LIB) -I$(CURDIR)/tb/netsim --top-module tb_top

.PHONY: netlist-smoke netlist-smoke-bad netlist-smoke-build

$(BUILD)/top/dso_top.json: FORCE_SYNTH
	flow/synth.sh

.PHONY: FORCE_SYNTH
FORCE_SYNTH:

# Verilog of a netlist JSON. The project's I/O cell models have no GSR parameter, and an
# open carry output written as 1'hx is not a legal port connection.
define netsim_verilog
	yosys -q -p "read_json $(1); delete t:\$$scopeinfo; setparam -unset GSR t:ODDRX1F t:IDDRX1F; \
	  rename dso_top dso_top_netlist; write_verilog -noattr $(2)"
	sed -i -E "s/\.(COUT|S0|S1)\(1'hx\)/.\1()/" $(2)
endef

# One Verilated bench per netlist, from the bench sources of mk/tb.mk
define netsim_build
	rm -rf $(1)/obj
	@mkdir -p $(1)
	$(NETSIM_VERILATOR) -Mdir $(1)/obj -o tb \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/model/gen -I$(CURDIR)/tb/top" \
	  -LDFLAGS "$(abspath $(BUILD))/cmodel/libdsomodel.a -lpthread" \
	  $(2) $(NETSIM_CELLS) $(ECP5_LIB)/../simcells.v $(TB_RTL) $(TB_SV) $(addprefix $(CURDIR)/,$(TB_CXX)) \
	  > $(1)/verilate.log 2>&1 || { grep -E '%Error' $(1)/verilate.log | head -20; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vtb_top.mk -j $(NETSIM_JOBS) OPT_FAST=-O1 OPT_SLOW=-O1 VM_PARALLEL_BUILDS=1 tb \
	  > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
endef

$(NETSIM_OUT)/dso_top_netlist.v: $(BUILD)/top/dso_top.json
	@mkdir -p $(@D)
	$(call netsim_verilog,$<,$@)

$(NETSIM_OUT)/obj/tb: $(NETSIM_OUT)/dso_top_netlist.v $(NETSIM_DEPS)
	$(call netsim_build,$(NETSIM_OUT),$(NETSIM_OUT)/dso_top_netlist.v)

netlist-smoke-build: $(NETSIM_OUT)/obj/tb

# The netlist's block RAMs run on tb/netsim/DP16KD.v, so every configuration of them must be
# one that check-netsim-dp16kd runs
netlist-smoke: $(NETSIM_OUT)/obj/tb check-netsim-dp16kd
	python3 scripts/netsim/dp16kd_cover.py $(BUILD)/top/dso_top.json $(DP16KD_OUT)/good/modes.json
	scripts/netsim/run_case.sh $< $(NETSIM_CASE) $(NETSIM_LIMIT) $(NETSIM_OUT)/runs/run.log

# One INIT bit of the readout byte mux flipped in the JSON (scripts/netsim/plant_lut.py),
# which must fail the same case on a compared header field or sample, not on a time-out
$(NETSIM_OUT)/bad/dso_top_netlist.v: $(BUILD)/top/dso_top.json scripts/netsim/plant_lut.py
	@mkdir -p $(@D)
	python3 scripts/netsim/plant_lut.py $< $(NETSIM_OUT)/bad/dso_top.json | tee $(NETSIM_OUT)/bad/plant.txt
	$(call netsim_verilog,$(NETSIM_OUT)/bad/dso_top.json,$@)

$(NETSIM_OUT)/bad/obj/tb: $(NETSIM_OUT)/bad/dso_top_netlist.v $(NETSIM_DEPS)
	$(call netsim_build,$(NETSIM_OUT)/bad,$(NETSIM_OUT)/bad/dso_top_netlist.v)

netlist-smoke-bad: $(NETSIM_OUT)/bad/obj/tb
	if scripts/netsim/run_case.sh $< $(NETSIM_CASE) $(NETSIM_LIMIT) $(NETSIM_OUT)/bad/runs/run.log; then \
	  echo "FAIL: the planted netlist passed"; exit 1; fi
	grep -Eq '^FAIL .*(sample .* the ADC sent|differs at block|holds the header|is [0-9a-f]+, expected)' $(NETSIM_OUT)/bad/runs/run.log
	@echo "PASS: the netlist run fails on the planted LUT"

# The DP16KD model against the cell that Yosys installs, which declares the ports and
# parameters only, and against the source of block RAMs in every mode that the Yosys mapping
# gives the design, mapped onto DP16KD cells (tb/netsim/tb_dp16kd.sv)
DP16KD_OUT := $(BUILD)/netsim/dp16kd

.PHONY: check-netsim-dp16kd check-netsim-dp16kd-bad

# Each check maps its own copy, because the checks run side by side
$(DP16KD_OUT)/%/modes_netlist.v: tb/netsim/dp16kd_modes.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang --unroll-limit=20000 $< --top dp16kd_modes; \
	  synth_ecp5 -nowidelut -top dp16kd_modes; write_json $(@D)/modes.json; \
	  rename dp16kd_modes dp16kd_modes_netlist; write_verilog -noattr $@.tmp"
	[ $$(grep -c '^ *DP16KD #(' $@.tmp) -eq 9 ] || { echo "FAIL: the modes did not map onto nine DP16KD cells"; exit 1; }
	mv $@.tmp $@

# dp16kd_bench MODEL_DIR OUT: the bench with the DP16KD.v of MODEL_DIR, log in OUT/tb.log
define dp16kd_bench
	iverilog -g2012 -o $(2)/tb.vvp -s tb_dp16kd -I$(ECP5_LIB) -I$(1) $(1)/ecp5_cells.v tb/netsim/dp16kd_modes.sv \
	  $(2)/modes_netlist.v tb/netsim/tb_dp16kd.sv
	timeout 300 vvp -n $(2)/tb.vvp > $(2)/tb.log 2>&1; grep -E '^(FAIL|PASS|summary)' $(2)/tb.log | head -8
endef

check-netsim-dp16kd: $(DP16KD_OUT)/good/modes_netlist.v
	python3 scripts/netsim/dp16kd_ports.py $(ECP5_LIB)/cells_sim.v tb/netsim/DP16KD.v
	$(call dp16kd_bench,tb/netsim,$(DP16KD_OUT)/good)
	grep -q '^PASS tb_dp16kd' $(DP16KD_OUT)/good/tb.log

# A copy of the model that takes the initial contents in 18-bit instead of 20-bit fields
check-netsim-dp16kd-bad: $(DP16KD_OUT)/bad/modes_netlist.v
	sed 's/(row % 16) \* 20 +: 18/(row % 16) * 18 +: 18/' tb/netsim/DP16KD.v > $(DP16KD_OUT)/bad/DP16KD.v
	! cmp -s tb/netsim/DP16KD.v $(DP16KD_OUT)/bad/DP16KD.v
	cp tb/netsim/ecp5_cells.v tb/netsim/MULT18X18D.v $(DP16KD_OUT)/bad/
	$(call dp16kd_bench,$(DP16KD_OUT)/bad,$(DP16KD_OUT)/bad)
	grep -q '^FAIL .* output bit .* in the model' $(DP16KD_OUT)/bad/tb.log
	! grep -q '^PASS' $(DP16KD_OUT)/bad/tb.log

# Four-state run of the whole image in Icarus (scripts/netsim/fourstate.sh), and the same
# run with the SDRAM controller's phase reset removed, which must fail on an unknown
FOURSTATE_OUT := $(BUILD)/fourstate

.PHONY: fourstate fourstate-bad fourstate-status-bad

fourstate:
	scripts/netsim/fourstate.sh $(FOURSTATE_OUT)

fourstate-bad:
	if FOURSTATE_PLANT=reset scripts/netsim/fourstate.sh $(FOURSTATE_OUT)/bad; then \
	  echo "FAIL: the run passed without the phase reset"; exit 1; fi
	grep -Eq '^FAIL .*unknown (SDRAM command pin|system-domain handshake)' $(FOURSTATE_OUT)/bad/tb.log
	@echo "PASS: the four-state run fails without the phase reset"

# The JTAG master's status data never loaded, which must fail on an unknown status frame
# and not on a pin or handshake
fourstate-status-bad:
	if FOURSTATE_PLANT=status scripts/netsim/fourstate.sh $(FOURSTATE_OUT)/status-bad; then \
	  echo "FAIL: the run passed without the status load"; exit 1; fi
	grep -q '^FAIL .*unknown status frame' $(FOURSTATE_OUT)/status-bad/tb.log
	! grep -q '^FAIL .* unknown samples of' $(FOURSTATE_OUT)/status-bad/tb.log
	@echo "PASS: the four-state run fails on the status frames without the status load"
