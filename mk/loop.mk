# Recovery loop and bit slicer
LOOP_RTL   := rtl/pkg/dso_pkg.sv rtl/chain/loop_slicer.sv rtl/chain/recovery_loop.sv
LOOP_TB    := tb/unit/recovery_loop/loop_reference.sv tb/unit/recovery_loop/tb_recovery_loop.sv
LOOP_BUILD := $(BUILD)/loop
LOOP_SEEDS ?= 1 2 3

.PHONY: check-lint-loop check-synth-loop check-unit-recovery_loop check-unit-recovery_loop-bad check-reset-recovery_loop \
        ooc-loop

check-lint-loop:
	verilator --lint-only -Wall flow/lint/loop.vlt $(LOOP_RTL) --top-module recovery_loop

# The loop must map without latches, block RAM or multipliers
check-synth-loop:
	mkdir -p $(LOOP_BUILD)/synth
	yosys -q -l $(LOOP_BUILD)/synth/yosys.log -p "read_slang $(LOOP_RTL); \
	  synth_ecp5 -nowidelut -top recovery_loop; tee -q -o $(LOOP_BUILD)/synth/stat.txt stat"
	! grep -E '^Latch inferred' $(LOOP_BUILD)/synth/yosys.log
	! grep -E '^Warning: found logic loop' $(LOOP_BUILD)/synth/yosys.log
	grep -qE '^ +[0-9]+ +TRELLIS_FF' $(LOOP_BUILD)/synth/stat.txt
	! grep -E 'DP16KD|MULT18X18D|ALU54B' $(LOOP_BUILD)/synth/stat.txt

$(LOOP_BUILD)/tb/Vtb_recovery_loop: $(LOOP_RTL) $(LOOP_TB)
	mkdir -p $(LOOP_BUILD)/tb
	verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
	  --top-module tb_recovery_loop -Mdir $(LOOP_BUILD)/tb $(LOOP_RTL) $(LOOP_TB)

check-unit-recovery_loop: $(LOOP_BUILD)/tb/Vtb_recovery_loop
	set -e; for seed in $(LOOP_SEEDS); do \
	  $< +seed=$$seed > $(LOOP_BUILD)/tb/seed-$$seed.log 2>&1 || { tail -n 30 $(LOOP_BUILD)/tb/seed-$$seed.log; exit 1; }; \
	  grep -q '^PASS$$' $(LOOP_BUILD)/tb/seed-$$seed.log || { tail -n 30 $(LOOP_BUILD)/tb/seed-$$seed.log; exit 1; }; \
	  grep -E '^(blocks|cases|largest)' $(LOOP_BUILD)/tb/seed-$$seed.log | sed "s/^/seed $$seed: /"; \
	done

# The bench on a slicer whose pending edge does not stop at -2^OW must fail
LOOP_BAD := $(LOOP_BUILD)/bad

check-unit-recovery_loop-bad:
	mkdir -p $(LOOP_BAD)
	sed 's/if (pending_high\[HW-1:HW-2\] != 2.b10) pending_high <= pending_high - BLOCK_HIGH;/pending_high <= pending_high - BLOCK_HIGH;/' \
	  rtl/chain/loop_slicer.sv > $(LOOP_BAD)/loop_slicer.sv
	! cmp -s rtl/chain/loop_slicer.sv $(LOOP_BAD)/loop_slicer.sv
	verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_recovery_loop \
	  -Mdir $(LOOP_BAD)/tb rtl/pkg/dso_pkg.sv $(LOOP_BAD)/loop_slicer.sv rtl/chain/recovery_loop.sv $(LOOP_TB) \
	  > $(LOOP_BAD)/build.log 2>&1 || { tail -n 20 $(LOOP_BAD)/build.log; exit 1; }
	! $(LOOP_BAD)/tb/Vtb_recovery_loop +seed=1 > $(LOOP_BAD)/seed-1.log 2>&1
	grep -m 1 '^ERROR' $(LOOP_BAD)/seed-1.log

# Four-state run in Icarus: no unknown control output after reset
check-reset-recovery_loop: $(LOOP_RTL) tb/unit/recovery_loop/tb_loop_reset.sv
	mkdir -p $(LOOP_BUILD)/reset
	iverilog -g2012 -o $(LOOP_BUILD)/reset/tb.vvp $(LOOP_RTL) tb/unit/recovery_loop/tb_loop_reset.sv
	vvp -n $(LOOP_BUILD)/reset/tb.vvp > $(LOOP_BUILD)/reset/run.log 2>&1 || { cat $(LOOP_BUILD)/reset/run.log; exit 1; }
	cat $(LOOP_BUILD)/reset/run.log
	grep -q '^PASS$$' $(LOOP_BUILD)/reset/run.log

# Out-of-context timing on the device, about five minutes; not part of CI
ooc-loop:
	flow/ooc/loop.sh
