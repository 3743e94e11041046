# Flash writer, golden image flow and image check, and the cross-tests of the SDRAM controller and
# MDIO master against the SDRAM and PHY models

XTEST_OUT      := $(BUILD)/xtest
XTEST_VERILATOR = verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
XTEST_PKG      := rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/pkg/sys_pkg.sv
XTEST_LINT     := $(wildcard rtl/*/*.vlt flow/lint/*.vlt)
XTEST_SDRAM    ?= rtl/sdram/sdram_ctrl.sv
XTEST_MDIO     ?= rtl/mdio/mdio_master.sv

.PHONY: check-unit-sdram-model check-unit-sdram-ctrl check-unit-sdram-ctrl-fault check-unit-mdio-master

# The model's own checks, each fired once by a bad sequence, in both simulators
check-unit-sdram-model:
	rm -rf $(XTEST_OUT)/sdram_model
	@mkdir -p $(XTEST_OUT)/sdram_model
	$(XTEST_VERILATOR) --top-module tb_sdram_model -Mdir $(XTEST_OUT)/sdram_model/obj -o tb \
	  tb/models/sdram_model.sv tb/unit/sdram_model/tb_sdram_model.sv > $(XTEST_OUT)/sdram_model/build.log 2>&1 \
	  || { tail -20 $(XTEST_OUT)/sdram_model/build.log; exit 1; }
	timeout 120 $(XTEST_OUT)/sdram_model/obj/tb > $(XTEST_OUT)/sdram_model/verilator.log 2>&1; \
	  status=$$?; grep -E '^(ok|PASS|FAIL)' $(XTEST_OUT)/sdram_model/verilator.log; exit $$status
	grep -q '^PASS tb_sdram_model' $(XTEST_OUT)/sdram_model/verilator.log
	iverilog -g2012 -o $(XTEST_OUT)/sdram_model/tb.vvp -s tb_sdram_model \
	  tb/models/sdram_model.sv tb/unit/sdram_model/tb_sdram_model.sv
	timeout 120 vvp -n $(XTEST_OUT)/sdram_model/tb.vvp > $(XTEST_OUT)/sdram_model/icarus.log 2>&1
	grep -E '^(PASS|FAIL)' $(XTEST_OUT)/sdram_model/icarus.log
	grep -q '^PASS tb_sdram_model' $(XTEST_OUT)/sdram_model/icarus.log

# The controller through its I/O registers against the model, at the full power-up wait
check-unit-sdram-ctrl:
	rm -rf $(XTEST_OUT)/sdram_ctrl
	@mkdir -p $(XTEST_OUT)/sdram_ctrl
	$(XTEST_VERILATOR) --top-module tb_sdram_ctrl -Mdir $(XTEST_OUT)/sdram_ctrl/obj -o tb \
	  $(XTEST_LINT) $(XTEST_PKG) $(XTEST_SDRAM) rtl/io/sdram_io.sv sim/ecp5/ODDRX1F.sv \
	  tb/models/sdram_model.sv tb/unit/sdram/tb_sdram_ctrl.sv > $(XTEST_OUT)/sdram_ctrl/build.log 2>&1 \
	  || { tail -20 $(XTEST_OUT)/sdram_ctrl/build.log; exit 1; }
	timeout 300 $(XTEST_OUT)/sdram_ctrl/obj/tb > $(XTEST_OUT)/sdram_ctrl/tb.log 2>&1; \
	  status=$$?; grep -E '^(ok|PASS|FAIL)|ERROR' $(XTEST_OUT)/sdram_ctrl/tb.log | head -40; exit $$status
	grep -q '^PASS tb_sdram_ctrl' $(XTEST_OUT)/sdram_ctrl/tb.log

# A controller that precharges one clock early after a write must fail on the model's tWR check
check-unit-sdram-ctrl-fault:
	@mkdir -p $(XTEST_OUT)/sdram_fault
	sed 's/WRITE_PRECHARGE = 68;/WRITE_PRECHARGE = 67;/' $(XTEST_SDRAM) > $(XTEST_OUT)/sdram_fault/sdram_ctrl.sv
	! cmp -s $(XTEST_SDRAM) $(XTEST_OUT)/sdram_fault/sdram_ctrl.sv
	! $(MAKE) --no-print-directory check-unit-sdram-ctrl XTEST_SDRAM=$(XTEST_OUT)/sdram_fault/sdram_ctrl.sv \
	  XTEST_OUT=$(XTEST_OUT)/sdram_fault > $(XTEST_OUT)/sdram_fault/make.log 2>&1
	grep -q 'ERROR tWR' $(XTEST_OUT)/sdram_fault/sdram_ctrl/tb.log
	grep -q '^FAIL tb_sdram_ctrl' $(XTEST_OUT)/sdram_fault/sdram_ctrl/tb.log

# The master through its I/O cells against the PHY model
check-unit-mdio-master:
	rm -rf $(XTEST_OUT)/mdio
	@mkdir -p $(XTEST_OUT)/mdio
	$(XTEST_VERILATOR) --top-module tb_mdio_master -Mdir $(XTEST_OUT)/mdio/obj -o tb \
	  $(XTEST_LINT) $(XTEST_PKG) $(XTEST_MDIO) rtl/io/mdio_io.sv rtl/lib/sync_bit.sv \
	  tb/models/mdio_phy_model.sv tb/unit/mdio/tb_mdio_master.sv > $(XTEST_OUT)/mdio/build.log 2>&1 \
	  || { tail -20 $(XTEST_OUT)/mdio/build.log; exit 1; }
	timeout 300 $(XTEST_OUT)/mdio/obj/tb > $(XTEST_OUT)/mdio/tb.log 2>&1; \
	  status=$$?; grep -E '^(ok|PASS|FAIL)|ERROR' $(XTEST_OUT)/mdio/tb.log | head -40; exit $$status
	grep -q '^PASS tb_mdio_master' $(XTEST_OUT)/mdio/tb.log

# A master that takes the interrupt as already seen at the end of its reset must fail the case
# of an interrupt asserted through the control reset
.PHONY: check-unit-mdio-master-irq-bad

check-unit-mdio-master-irq-bad:
	@mkdir -p $(XTEST_OUT)/mdio-irq
	sed "s/^      interrupt_before <= 1'b0;$$/      interrupt_before <= 1'b1;/" rtl/mdio/mdio_master.sv \
	  > $(XTEST_OUT)/mdio-irq/mdio_master.sv
	! cmp -s rtl/mdio/mdio_master.sv $(XTEST_OUT)/mdio-irq/mdio_master.sv
	! $(MAKE) --no-print-directory check-unit-mdio-master XTEST_MDIO=$(XTEST_OUT)/mdio-irq/mdio_master.sv \
	  XTEST_OUT=$(XTEST_OUT)/mdio-irq
	grep -q '^FAIL .*interrupt asserted through the control reset: MDIO_STATUS bit 2 1, PHY_IRQ 0' \
	  $(XTEST_OUT)/mdio-irq/mdio/tb.log

# Flash writer: lint, mapping, and out-of-context timing at a third above the 50 MHz control clock
FLASH_OUT   := $(BUILD)/flash
FLASH_RTL   := rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/flash/flash_writer.sv
FLASH_SEEDS ?= 1 2 3

.PHONY: check-lint-flash check-synth-flash ooc-flash

check-lint-flash:
	verilator --lint-only -Wall $(XTEST_LINT) $(FLASH_RTL) --top-module flash_writer
	verilator --lint-only -Wall $(XTEST_LINT) $(FLASH_RTL) -GGOLDEN=1 --top-module flash_writer

# The writer has no multiplier and no latch, and its page buffer is the only RAM
check-synth-flash:
	@mkdir -p $(FLASH_OUT)
	yosys -q -l $(FLASH_OUT)/synth.log -p "read_slang $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(FLASH_RTL) --top flash_writer; synth_ecp5 -nowidelut -top flash_writer \
	  -json $(FLASH_OUT)/flash_writer.json; tee -q -o $(FLASH_OUT)/stat.txt stat"
	grep -q 'TRELLIS_FF' $(FLASH_OUT)/stat.txt
	! grep -E 'MULT18X18D|ALU54B' $(FLASH_OUT)/stat.txt
	! grep -E '^(Latch inferred|Warning: found logic loop)' $(FLASH_OUT)/synth.log

ooc-flash: check-synth-flash
	python3 flow/carry_chains.py $(FLASH_OUT)/flash_writer.json $(FLASH_OUT)/flash_writer_carry.json
	printf 'ctx.addClock("clk_ctrl", 66.7)\n' > $(FLASH_OUT)/clocks.py
	for seed in $(FLASH_SEEDS); do \
	  timeout 1200 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	    --json $(FLASH_OUT)/flash_writer_carry.json --pre-pack $(FLASH_OUT)/clocks.py --seed $$seed \
	    -l $(FLASH_OUT)/seed$$seed.log > /dev/null 2>&1 || { echo "seed $$seed: nextpnr failed"; exit 1; }; \
	  echo "seed $$seed:"; grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" \
	    $(FLASH_OUT)/seed$$seed.log | tail -n 4 | sed 's/^Info: */    /'; \
	done

# Flash file: golden image at 0x400000 with its copy at 0x800000, the shipped image at 0, the jump
# to the golden image in the last 256 bytes (flash specification, layout)
FLASH_IMAGE_OUT := $(FLASH_OUT)/image
FLASH_ECPMULTI   = ecpmulti --flashsize 128 --input $(1) --golden $(2) --goldenaddr $(3) \
                   --input $(2) --address 0x800000 --output $(4) > $(4).log 2>&1
FLASH_SMALL     := $(FLASH_IMAGE_OUT)/small
FLASH_BAD       := $(FLASH_IMAGE_OUT)/bad
FLASH_UPDATE    := $(FLASH_IMAGE_OUT)/update
FLASH_UPDATE_BAD := $(FLASH_IMAGE_OUT)/update-bad

.PHONY: check-flash-image check-flash-image-bad check-flash-update check-flash-update-bad check-tb-flash-update-bad \
  flash-image

# Two small bitstreams for the device stand for the images in CI. Each check builds its own pair,
# because CI runs the checks side by side.
FLASH_SMALL_BITS := $(foreach dir,$(FLASH_SMALL) $(FLASH_BAD) $(FLASH_UPDATE) $(FLASH_UPDATE_BAD),$(dir)/blink0.bit $(dir)/blink1.bit)

$(FLASH_SMALL_BITS): $(FLASH_IMAGE_OUT)/%.bit: tests/cases/flash/blink.v
	@mkdir -p $(@D)
	yosys -q -p "read_verilog $<; chparam -set MARK $(lastword $(subst blink, ,$*)) blink; \
	  synth_ecp5 -top blink -json $(basename $@).json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(basename $@).json --lpf-allow-unconstrained \
	  --textcfg $(basename $@).config --log $(basename $@).log --quiet
	ecppack --compress $(basename $@).config $@

check-flash-image: $(FLASH_SMALL)/blink0.bit $(FLASH_SMALL)/blink1.bit
	$(call FLASH_ECPMULTI,$(FLASH_SMALL)/blink0.bit,$(FLASH_SMALL)/blink1.bit,0x400000,$(FLASH_SMALL)/flash.bin)
	python3 scripts/check_flash_image.py $(FLASH_SMALL)/flash.bin \
	  --shipped $(FLASH_SMALL)/blink0.bit --golden $(FLASH_SMALL)/blink1.bit

# A golden image placed at 0x200000 and a flash file with one bit of the golden image flipped must fail
check-flash-image-bad: $(FLASH_BAD)/blink0.bit $(FLASH_BAD)/blink1.bit
	$(call FLASH_ECPMULTI,$(FLASH_BAD)/blink0.bit,$(FLASH_BAD)/blink1.bit,0x200000,$(FLASH_BAD)/bad_address.bin)
	! python3 scripts/check_flash_image.py $(FLASH_BAD)/bad_address.bin > $(FLASH_BAD)/bad_address.txt
	cat $(FLASH_BAD)/bad_address.txt
	grep -q '^FAIL jump to 0x200000' $(FLASH_BAD)/bad_address.txt
	grep -q '^FAIL shipped: boot address 0x200000' $(FLASH_BAD)/bad_address.txt
	$(call FLASH_ECPMULTI,$(FLASH_BAD)/blink0.bit,$(FLASH_BAD)/blink1.bit,0x400000,$(FLASH_BAD)/bad_bit.bin)
	python3 -c "import sys; d = bytearray(open(sys.argv[1], 'rb').read()); d[0x480000] ^= 0x10; \
	  open(sys.argv[1], 'wb').write(d)" $(FLASH_BAD)/bad_bit.bin
	! python3 scripts/check_flash_image.py $(FLASH_BAD)/bad_bit.bin > $(FLASH_BAD)/bad_bit.txt
	cat $(FLASH_BAD)/bad_bit.txt
	grep -q '^FAIL golden: image does not unpack' $(FLASH_BAD)/bad_bit.txt

# Field update of the shipped region (flash specification, field update), replayed on a model of
# the flash and stopped after every erase and program. blink0 stands for the release 1.0 image, in
# the shipped and golden regions, and blink1 for the new shipped image.
FLASH_UPDATE_FILES = $(call FLASH_ECPMULTI,$(1)/blink0.bit,$(1)/blink0.bit,0x400000,$(1)/old.bin); \
                     $(call FLASH_ECPMULTI,$(1)/blink1.bit,$(1)/blink0.bit,0x400000,$(1)/new.bin)

check-flash-update: $(FLASH_UPDATE)/blink0.bit $(FLASH_UPDATE)/blink1.bit
	$(call FLASH_UPDATE_FILES,$(FLASH_UPDATE))
	python3 scripts/flash_update_replay.py $(FLASH_UPDATE)/new.bin --old $(FLASH_UPDATE)/old.bin

# Programming the preamble page first, and erasing from the top of the region down, must each
# leave a preamble in front of an incomplete image
check-flash-update-bad: $(FLASH_UPDATE_BAD)/blink0.bit $(FLASH_UPDATE_BAD)/blink1.bit
	$(call FLASH_UPDATE_FILES,$(FLASH_UPDATE_BAD))
	for procedure in preamble-first erase-from-top; do \
	  ! python3 scripts/flash_update_replay.py $(FLASH_UPDATE_BAD)/new.bin --old $(FLASH_UPDATE_BAD)/old.bin \
	    --procedure $$procedure > $(FLASH_UPDATE_BAD)/$$procedure.txt || exit 1; \
	  tail -n 3 $(FLASH_UPDATE_BAD)/$$procedure.txt; \
	done
	grep -q '^FAIL stop after the program of 0x000100 (step 65 of' $(FLASH_UPDATE_BAD)/preamble-first.txt
	grep -q '^FAIL stop after the erase of 0x1d0000 (step 35 of' $(FLASH_UPDATE_BAD)/erase-from-top.txt

# A byte planted wrong in the image that the top-level bench expects must fail the update's read-back
check-tb-flash-update-bad: $(BUILD)/tb/obj/tb
	$(call TB_PLANT_RUN,flash_update,flash_update) && \
	  grep -q '^FAIL .*: flash update: read-back of 000200 byte 5 is' $(TB_OUT)/runs/flash_update-bad.log

# The release flash file, outside CI: the golden image built from the release 1.0 commit with its
# own flow and committed seed, the shipped image from this tree, both placed and routed on their
# committed seed (flow/flash_image.sh). FLASH_OPTION is the environment setting that builds the
# option into the shipped image, and the shipped netlist is compared with this tree's synthesis
# without the option (SEQUENCE_OPTION=0).
FLASH_GOLDEN_COMMIT ?= 6b3447d
FLASH_OPTION ?= SEQUENCE_OPTION=1

flash-image:
	FLASH_IMAGE_OUT=$(FLASH_IMAGE_OUT) FLASH_GOLDEN_COMMIT=$(FLASH_GOLDEN_COMMIT) FLASH_OPTION="$(FLASH_OPTION)" \
	  flow/flash_image.sh
