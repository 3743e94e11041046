# SDRAM controller, MDIO master, and the flash writer testbench with its flash model

SDRAM_OUT   := $(BUILD)/sdram
SDRAM_CTRL  ?= rtl/sdram/sdram_ctrl.sv
SDRAM_PKG   := rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/pkg/sys_pkg.sv
SDRAM_LINT  := $(wildcard rtl/*/*.vlt flow/lint/*.vlt)
MDIO_MASTER ?= rtl/mdio/mdio_master.sv

.PHONY: check-lint-sdram check-synth-sdram check-unit-sdram-bringup check-unit-sdram-fault check-unit-mdio-bringup \
        ooc-sdram ooc-mdio

check-lint-sdram:
	verilator --lint-only -Wall $(SDRAM_LINT) $(SDRAM_PKG) $(SDRAM_CTRL) --top-module sdram_ctrl
	verilator --lint-only -Wall $(SDRAM_LINT) $(SDRAM_PKG) $(MDIO_MASTER) --top-module mdio_master

check-synth-sdram:
	SDRAM_CTRL=$(SDRAM_CTRL) MDIO_MASTER=$(MDIO_MASTER) flow/ooc/sdram.sh synth

# Out-of-context timing of sdram_ctrl on two seeds, outside CI
ooc-sdram:
	flow/ooc/sdram.sh

# Out-of-context timing of mdio_master on three seeds, outside CI
ooc-mdio:
	MDIO_MASTER=$(MDIO_MASTER) flow/ooc/mdio.sh

# The controller through its I/O registers, against the SDRAM model and a command checker
check-unit-sdram-bringup:
	rm -rf $(SDRAM_OUT)/bringup
	@mkdir -p $(SDRAM_OUT)/bringup
	verilator --binary --timing -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME --top-module tb_sdram_bringup \
	  -Mdir $(SDRAM_OUT)/bringup/obj -o tb $(SDRAM_LINT) rtl/pkg/sys_pkg.sv $(SDRAM_CTRL) rtl/io/sdram_io.sv \
	  sim/ecp5/ODDRX1F.sv tb/models/sdram_model.sv \
	  tb/unit/sdram/tb_sdram_bringup.sv > $(SDRAM_OUT)/bringup/build.log 2>&1 \
	  || { tail -20 $(SDRAM_OUT)/bringup/build.log; exit 1; }
	timeout 600 $(SDRAM_OUT)/bringup/obj/tb > $(SDRAM_OUT)/bringup/tb.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(SDRAM_OUT)/bringup/tb.log; exit $$status
	grep -q '^PASS tb_sdram_bringup' $(SDRAM_OUT)/bringup/tb.log

# A controller that takes read data one clock early must fail the bring-up bench
check-unit-sdram-fault:
	@mkdir -p $(BUILD)/sdram/fault
	sed 's/READ_LATENCY    = 5;/READ_LATENCY    = 4;/' $(SDRAM_CTRL) > $(BUILD)/sdram/fault/sdram_ctrl.sv
	! cmp -s $(SDRAM_CTRL) $(BUILD)/sdram/fault/sdram_ctrl.sv
	! $(MAKE) --no-print-directory check-unit-sdram-bringup SDRAM_CTRL=$(BUILD)/sdram/fault/sdram_ctrl.sv \
	  SDRAM_OUT=$(BUILD)/sdram/fault
	grep -q '^FAIL .* read word 0' $(BUILD)/sdram/fault/bringup/tb.log

check-unit-mdio-bringup:
	rm -rf $(SDRAM_OUT)/mdio
	@mkdir -p $(SDRAM_OUT)/mdio
	verilator --binary --timing -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME --top-module tb_mdio_bringup \
	  -Mdir $(SDRAM_OUT)/mdio/obj -o tb $(SDRAM_LINT) rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv $(MDIO_MASTER) \
	  rtl/lib/sync_bit.sv rtl/io/mdio_io.sv tb/unit/mdio/tb_mdio_bringup.sv > $(SDRAM_OUT)/mdio/build.log 2>&1 \
	  || { tail -20 $(SDRAM_OUT)/mdio/build.log; exit 1; }
	timeout 300 $(SDRAM_OUT)/mdio/obj/tb > $(SDRAM_OUT)/mdio/tb.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(SDRAM_OUT)/mdio/tb.log; exit $$status
	grep -q '^PASS tb_mdio_bringup' $(SDRAM_OUT)/mdio/tb.log

# Flash writer against the SPI flash model
FLASH_UNDER_TEST ?= rtl/flash/flash_writer.sv
FLASH_BENCH_SOURCES = rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv $(FLASH_UNDER_TEST) rtl/io/flash_io.sv sim/ecp5/USRMCLK.sv \
  tb/models/spi_flash_model.sv tb/unit/flash/tb_flash_writer.sv

.PHONY: check-unit-flash check-unit-flash-icarus check-unit-flash-model

check-unit-flash:
	rm -rf $(SDRAM_OUT)/flash
	@mkdir -p $(SDRAM_OUT)/flash
	test -f $(FLASH_UNDER_TEST)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_flash_writer \
	  -Mdir $(SDRAM_OUT)/flash/obj -o tb $(SDRAM_LINT) $(FLASH_BENCH_SOURCES) > $(SDRAM_OUT)/flash/build.log 2>&1 \
	  || { tail -20 $(SDRAM_OUT)/flash/build.log; exit 1; }
	timeout 300 $(SDRAM_OUT)/flash/obj/tb > $(SDRAM_OUT)/flash/verilator.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(SDRAM_OUT)/flash/verilator.log; exit $$status
	grep -q '^PASS tb_flash_writer' $(SDRAM_OUT)/flash/verilator.log

# The same bench under Icarus
check-unit-flash-icarus:
	@mkdir -p $(SDRAM_OUT)/flash
	iverilog -g2012 -o $(SDRAM_OUT)/flash/tb.vvp -s tb_flash_writer $(FLASH_BENCH_SOURCES)
	timeout 600 vvp -n $(SDRAM_OUT)/flash/tb.vvp > $(SDRAM_OUT)/flash/icarus.log 2>&1
	grep -E '^(PASS|FAIL)' $(SDRAM_OUT)/flash/icarus.log
	grep -q '^PASS tb_flash_writer' $(SDRAM_OUT)/flash/icarus.log

check-unit-flash-model:
	@mkdir -p $(SDRAM_OUT)/flash_model
	iverilog -g2012 -o $(SDRAM_OUT)/flash_model/tb.vvp -s tb_spi_flash_model \
	  tb/models/spi_flash_model.sv tb/unit/flash/tb_spi_flash_model.sv
	timeout 120 vvp -n $(SDRAM_OUT)/flash_model/tb.vvp > $(SDRAM_OUT)/flash_model/tb.log 2>&1
	grep -E '^(PASS|FAIL)' $(SDRAM_OUT)/flash_model/tb.log
	grep -q '^PASS tb_spi_flash_model' $(SDRAM_OUT)/flash_model/tb.log
