# Unit benches of the trigger core's record for the drain, its register file and its settings path,
# and out-of-context timing of the core's own units
TRIG_RECORD_RTL := $(SYMBOL_CHAIN_RTL) $(SYMBOL_COMBINER) rtl/trig/trig_record.sv rtl/trig/event_copy.sv

.PHONY: check-unit-trig_record check-unit-trig_regs check-unit-trig_apply

$(SYMBOL_OUT)/tb_trig_record/tb: $(TRIG_RECORD_RTL) tb/unit/trig_chain/tb_trig_record.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED $(wildcard rtl/chain/*.vlt flow/lint/*.vlt) \
	  --top-module tb_trig_record -Mdir $(@D) -o tb $(TRIG_RECORD_RTL) tb/unit/trig_chain/tb_trig_record.sv

check-unit-trig_record: $(SYMBOL_OUT)/tb_trig_record/tb
	$(call symbol_run,$<)

# The record bench on a copy that takes A's block one block late, whose distances must fail
TRIG_RECORD_BAD := $(SYMBOL_OUT)/tb_trig_record_bad

.PHONY: check-unit-trig_record-bad

check-unit-trig_record-bad:
	@mkdir -p $(TRIG_RECORD_BAD)
	sed 's/block_index - 29'"'"'(DECISION_LATENCY + 2)/block_index - 29'"'"'(DECISION_LATENCY + 1)/' rtl/trig/trig_record.sv \
	  > $(TRIG_RECORD_BAD)/trig_record.sv
	! cmp -s rtl/trig/trig_record.sv $(TRIG_RECORD_BAD)/trig_record.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED $(wildcard rtl/chain/*.vlt flow/lint/*.vlt) \
	  --top-module tb_trig_record -Mdir $(TRIG_RECORD_BAD)/obj -o tb \
	  $(filter-out rtl/trig/trig_record.sv,$(TRIG_RECORD_RTL)) $(TRIG_RECORD_BAD)/trig_record.sv \
	  tb/unit/trig_chain/tb_trig_record.sv > $(TRIG_RECORD_BAD)/build.log 2>&1
	! $(TRIG_RECORD_BAD)/obj/tb > $(TRIG_RECORD_BAD)/tb.log 2>&1
	grep -m 1 '^FAIL round [0-9]*: distance' $(TRIG_RECORD_BAD)/tb.log

$(SYMBOL_OUT)/tb_trig_regs/tb: rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/lib/sync_bit.sv rtl/trig/trig_regs.sv tb/unit/trig_chain/tb_trig_regs.sv
	@mkdir -p $(@D)
	$(SYMBOL_VERILATOR) --top-module tb_trig_regs -Mdir $(@D) -o tb rtl/bus/bus_pkg.sv rtl/lib/sync_bit.sv \
	  rtl/trig/trig_regs.sv tb/unit/trig_chain/tb_trig_regs.sv

check-unit-trig_regs: $(SYMBOL_OUT)/tb_trig_regs/tb
	$(call symbol_run,$<)

# The register bench on a slave that tests SEQ_LIMIT on its 28 bits only, which must fail
TRIG_REGS_BAD := $(SYMBOL_OUT)/tb_trig_regs_bad

.PHONY: check-unit-trig_regs-bad

check-unit-trig_regs-bad:
	@mkdir -p $(TRIG_REGS_BAD)
	sed 's/request.wdata\[31:28\] != 4'"'"'d0/1'"'"'b0/' rtl/trig/trig_regs.sv > $(TRIG_REGS_BAD)/trig_regs.sv
	! cmp -s rtl/trig/trig_regs.sv $(TRIG_REGS_BAD)/trig_regs.sv
	$(SYMBOL_VERILATOR) --top-module tb_trig_regs -Mdir $(TRIG_REGS_BAD)/obj -o tb rtl/bus/bus_pkg.sv \
	  rtl/lib/sync_bit.sv $(TRIG_REGS_BAD)/trig_regs.sv tb/unit/trig_chain/tb_trig_regs.sv > $(TRIG_REGS_BAD)/build.log 2>&1
	! $(TRIG_REGS_BAD)/obj/tb > $(TRIG_REGS_BAD)/tb.log 2>&1
	grep -m 1 '^FAIL: write 1816 = 10000000 answered ack' $(TRIG_REGS_BAD)/tb.log

$(SYMBOL_OUT)/tb_trig_apply/tb: rtl/pkg/dso_pkg.sv rtl/trig/trig_apply.sv tb/unit/trig_chain/tb_trig_apply.sv
	@mkdir -p $(@D)
	$(SYMBOL_VERILATOR) --top-module tb_trig_apply -Mdir $(@D) -o tb rtl/trig/trig_apply.sv tb/unit/trig_chain/tb_trig_apply.sv

check-unit-trig_apply: $(SYMBOL_OUT)/tb_trig_apply/tb
	$(call symbol_run,$<)

# The same bench on a copy that writes the replay buffer a clock after the SET's pop, so
# a SET popped just before its apply is read before it is written
TRIG_APPLY_LATE := tests/cases/trig_apply/late_replay_write.sv

.PHONY: check-unit-trig_apply-late-bad

$(SYMBOL_OUT)/tb_trig_apply_late/trig_apply.sv: rtl/trig/trig_apply.sv $(TRIG_APPLY_LATE)
	@mkdir -p $(@D)
	sed -e '/replay_mem\[replay_count\] <= {cmd_field, cmd_value};/d' \
	  -e '/^  logic replay_free;$$/r $(TRIG_APPLY_LATE)' $< > $@
	[ $$(diff $< $@ | grep -c '^[<>]') -eq $$(( $$(wc -l < $(TRIG_APPLY_LATE)) + 1 )) ]

$(SYMBOL_OUT)/tb_trig_apply_late/tb: rtl/pkg/dso_pkg.sv $(SYMBOL_OUT)/tb_trig_apply_late/trig_apply.sv \
  tb/unit/trig_chain/tb_trig_apply.sv
	$(SYMBOL_VERILATOR) --top-module tb_trig_apply -Mdir $(@D) -o tb $(SYMBOL_OUT)/tb_trig_apply_late/trig_apply.sv \
	  tb/unit/trig_chain/tb_trig_apply.sv

check-unit-trig_apply-late-bad: $(SYMBOL_OUT)/tb_trig_apply_late/tb
	! $< > $<.log 2>&1
	grep -m3 -E '^FAIL: replay order, position 0 read 1 clocks after the pop of its SET' $<.log
	! grep -q '^PASS' $<.log

# Holdoff at the 2^24-sample horizon, and the same bench on a qualifier that never forgets
# and on one that forgets after 2^23 samples, both of which must fail
TRIG_HOLDOFF_TB  := tb/unit/trig_chain/tb_trig_holdoff.sv
TRIG_HOLDOFF_BAD := $(SYMBOL_OUT)/tb_trig_holdoff_bad
TRIG_FORGET_LINE := end else if (previous_time_next\[33\] \&\& !previous_time_next\[32\]) begin

.PHONY: check-unit-trig_holdoff check-unit-trig_holdoff-bad

$(SYMBOL_OUT)/tb_trig_holdoff/tb: $(SYMBOL_PKG) $(SYMBOL_QUALIFIER) $(TRIG_HOLDOFF_TB)
	@mkdir -p $(@D)
	$(SYMBOL_VERILATOR) --top-module tb_trig_holdoff -Mdir $(@D) -o tb $(SYMBOL_QUALIFIER) $(TRIG_HOLDOFF_TB)

check-unit-trig_holdoff: $(SYMBOL_OUT)/tb_trig_holdoff/tb
	$(call symbol_run,$<)

check-unit-trig_holdoff-bad:
	@mkdir -p $(TRIG_HOLDOFF_BAD)
	sed 's/$(TRIG_FORGET_LINE)/end else if (1'"'"'b0) begin/' $(SYMBOL_QUALIFIER) > $(TRIG_HOLDOFF_BAD)/never.sv
	sed 's/$(TRIG_FORGET_LINE)/end else if (previous_time_next[33] \&\& previous_time_next[32:31] != 2'"'"'b11) begin/' \
	  $(SYMBOL_QUALIFIER) > $(TRIG_HOLDOFF_BAD)/early.sv
	set -e; for variant in never early; do \
	  ! cmp -s $(SYMBOL_QUALIFIER) $(TRIG_HOLDOFF_BAD)/$$variant.sv; \
	  $(SYMBOL_VERILATOR) --top-module tb_trig_holdoff -Mdir $(TRIG_HOLDOFF_BAD)/$$variant -o tb \
	    $(TRIG_HOLDOFF_BAD)/$$variant.sv $(TRIG_HOLDOFF_TB) > $(TRIG_HOLDOFF_BAD)/$$variant.build.log 2>&1; \
	  ! $(TRIG_HOLDOFF_BAD)/$$variant/tb > $(TRIG_HOLDOFF_BAD)/$$variant.log 2>&1; \
	  grep -m 1 '^FAIL: ' $(TRIG_HOLDOFF_BAD)/$$variant.log | sed "s/^/$$variant: /"; \
	done

# Out-of-context timing of the core's own units on two seeds, several minutes each; not part of CI.
# The trigger-domain units get 83.4 MHz and the register file, in the 50 MHz control domain, 67 MHz.
TRIG_OOC := $(SYMBOL_OUT)/ooc

.PHONY: ooc-trig

ooc-trig:
	@mkdir -p $(TRIG_OOC)
	set -e; for unit in trig_combiner:83.4 trig_apply:83.4 trig_record:83.4 trig_counters:83.4 trig_regs:67; do \
	  top=$${unit%%:*}; freq=$${unit#*:}; \
	  yosys -q -l $(TRIG_OOC)/$$top.synth.log -p "read_slang $(SYMBOL_PKG) rtl/bus/bus_pkg.sv rtl/lib/sync_bit.sv \
	    rtl/trig/$$top.sv --top $$top; synth_ecp5 -nowidelut -top $$top -json $(TRIG_OOC)/$$top.json; \
	    tee -q -o $(TRIG_OOC)/$$top.stat.txt stat"; \
	  python3 flow/carry_chains.py $(TRIG_OOC)/$$top.json $(TRIG_OOC)/$${top}_carry.json; \
	  for seed in 1 2; do \
	    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $$freq --json $(TRIG_OOC)/$${top}_carry.json \
	      --placer static --seed $$seed --timing-allow-fail --report $(TRIG_OOC)/$$top.seed$$seed.json \
	      --log $(TRIG_OOC)/$$top.seed$$seed.log --quiet; \
	    echo "$$top seed $$seed:"; grep -E "Max frequency for clock" $(TRIG_OOC)/$$top.seed$$seed.log | tail -n 1; \
	  done; \
	done
