# JTAG bus master: lint, unit testbench, its planted fault, mapping and out-of-context timing

JTAG_OUT    := $(BUILD)/jtag/unit
JTAG_MASTER ?= rtl/bus/jtag_bus_master.sv
JTAG_BUS    := rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/bus/bus_master_mux.sv \
               rtl/bus/bus_interconnect.sv rtl/bus/global_regs.sv
JTAG_MODEL  := sim/ecp5/JTAGG.sv

.PHONY: check-lint-jtag check-unit-jtag check-unit-jtag-fault check-synth-jtag ooc-jtag

check-lint-jtag:
	verilator --lint-only -Wall $(wildcard rtl/*/*.vlt flow/lint/*.vlt) rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv \
	  $(JTAG_MASTER) $(JTAG_MODEL) --top-module jtag_bus_master

# The master is built from JTAG_MASTER, so a broken copy can be passed in
check-unit-jtag:
	rm -rf $(JTAG_OUT)/obj
	@mkdir -p $(JTAG_OUT)
	verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module tb_jtag \
	  -Mdir $(JTAG_OUT)/obj -o tb_jtag rtl/bus/jtag_lint.vlt $(JTAG_BUS) $(JTAG_MASTER) $(JTAG_MODEL) \
	  tb/unit/jtag/tb_jtag.sv > $(JTAG_OUT)/build.log 2>&1 \
	  || { tail -20 $(JTAG_OUT)/build.log; exit 1; }
	timeout 120 $(JTAG_OUT)/obj/tb_jtag > $(JTAG_OUT)/tb_jtag.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(JTAG_OUT)/tb_jtag.log; exit $$status
	grep -q '^PASS tb_jtag' $(JTAG_OUT)/tb_jtag.log

# A master that forgets the open transfer at control-domain reset must fail the testbench
check-unit-jtag-fault:
	@mkdir -p $(BUILD)/jtag/fault
	sed '/if (done_toggle != request_sync\[1\]) begin/,/^      end$$/d' rtl/bus/jtag_bus_master.sv \
	  > $(BUILD)/jtag/fault/jtag_bus_master.sv
	! cmp -s rtl/bus/jtag_bus_master.sv $(BUILD)/jtag/fault/jtag_bus_master.sv
	! $(MAKE) --no-print-directory check-unit-jtag JTAG_MASTER=$(BUILD)/jtag/fault/jtag_bus_master.sv \
	  JTAG_OUT=$(BUILD)/jtag/fault
	grep -q '^FAIL reset during transfer' $(BUILD)/jtag/fault/tb_jtag.log

# A master whose Test-Logic-Reset also clears its two toggles must fail the TAP reset case
.PHONY: check-unit-jtag-tap-reset-bad

check-unit-jtag-tap-reset-bad:
	@mkdir -p $(BUILD)/jtag/tap-reset
	sed "s/^      lost  <= 1'b0;$$/      lost  <= 1'b0; request_toggle <= 1'b0; done_seen <= 1'b0;/" rtl/bus/jtag_bus_master.sv \
	  > $(BUILD)/jtag/tap-reset/jtag_bus_master.sv
	! cmp -s rtl/bus/jtag_bus_master.sv $(BUILD)/jtag/tap-reset/jtag_bus_master.sv
	! $(MAKE) --no-print-directory check-unit-jtag JTAG_MASTER=$(BUILD)/jtag/tap-reset/jtag_bus_master.sv \
	  JTAG_OUT=$(BUILD)/jtag/tap-reset
	grep -q '^FAIL TAP reset during transfer' $(BUILD)/jtag/tap-reset/tb_jtag.log

check-synth-jtag:
	flow/ooc/jtag.sh synth

ooc-jtag:
	flow/ooc/jtag.sh
