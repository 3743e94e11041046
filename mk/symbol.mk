# Comma alignment, decoder, symbol record, qualifier, chain, combiner and capture ring

SYMBOL_OUT        := $(BUILD)/symbol
SYMBOL_PKG        := rtl/pkg/dso_pkg.sv
SYMBOL_WAIVERS    := rtl/chain/symbol_lint.vlt
SYMBOL_COMMA      ?= rtl/chain/comma_align.sv
SYMBOL_DECODER    ?= rtl/chain/decoder_8b10b.sv
SYMBOL_RECORD     ?= rtl/chain/symbol_record.sv
SYMBOL_QUALIFIER  ?= rtl/chain/pattern_qualifier.sv
SYMBOL_CHAIN      ?= rtl/chain/trig_chain.sv
SYMBOL_COMBINER   ?= rtl/trig/trig_combiner.sv
SYMBOL_RING       ?= rtl/ring/capture_ring.sv
SYMBOL_FRONT      := rtl/chain/corr_filter.sv rtl/chain/edge_detect.sv rtl/chain/loop_slicer.sv rtl/chain/recovery_loop.sv
SYMBOL_CHAIN_RTL  := $(SYMBOL_PKG) $(SYMBOL_FRONT) $(SYMBOL_COMMA) $(SYMBOL_DECODER) $(SYMBOL_QUALIFIER) \
                     $(SYMBOL_RECORD) $(SYMBOL_CHAIN)
SYMBOL_VERILATOR  := verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH $(SYMBOL_WAIVERS) $(SYMBOL_PKG)

# Runs a testbench binary, keeps its log and passes only on its PASS line
define symbol_run
	$(1) > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }
	grep '^PASS' $(1).log
endef

.PHONY: check-lint-symbol check-synth-symbol check-unit-comma_align check-unit-decoder_8b10b \
        check-unit-pattern_qualifier check-unit-symbol_record check-unit-trig_combiner \
        check-unit-capture_ring check-unit-trig_chain ooc-symbol

check-lint-symbol:
	verilator --lint-only -Wall $(SYMBOL_WAIVERS) $(SYMBOL_PKG) $(SYMBOL_COMMA) --top-module comma_align
	verilator --lint-only -Wall $(SYMBOL_WAIVERS) $(SYMBOL_PKG) $(SYMBOL_DECODER) --top-module decoder_8b10b
	verilator --lint-only -Wall $(SYMBOL_WAIVERS) $(SYMBOL_PKG) $(SYMBOL_RECORD) --top-module symbol_record
	verilator --lint-only -Wall $(SYMBOL_WAIVERS) $(SYMBOL_PKG) $(SYMBOL_QUALIFIER) --top-module pattern_qualifier
	verilator --lint-only -Wall $(SYMBOL_WAIVERS) $(SYMBOL_PKG) $(SYMBOL_COMBINER) --top-module trig_combiner
	verilator --lint-only -Wall $(SYMBOL_WAIVERS) $(SYMBOL_PKG) $(SYMBOL_RING) --top-module capture_ring
	verilator --lint-only -Wall $(wildcard rtl/chain/*.vlt flow/lint/*.vlt) $(SYMBOL_CHAIN_RTL) --top-module trig_chain

# Every unit alone and the whole chain must map to the device
check-synth-symbol:
	@mkdir -p $(SYMBOL_OUT)/synth
	set -e; for unit in comma_align:$(SYMBOL_COMMA) decoder_8b10b:$(SYMBOL_DECODER) \
	    symbol_record:$(SYMBOL_RECORD) pattern_qualifier:$(SYMBOL_QUALIFIER) \
	    trig_combiner:$(SYMBOL_COMBINER) capture_ring:$(SYMBOL_RING); do \
	  top=$${unit%%:*}; \
	  yosys -q -l $(SYMBOL_OUT)/synth/$$top.log -p "read_slang $(SYMBOL_PKG) $${unit#*:}; \
	    synth_ecp5 -nowidelut -top $$top -json $(SYMBOL_OUT)/synth/$$top.json"; \
	done
	yosys -q -l $(SYMBOL_OUT)/synth/trig_chain.log -p "read_slang $(SYMBOL_CHAIN_RTL); \
	  synth_ecp5 -nowidelut -top trig_chain -json $(SYMBOL_OUT)/synth/trig_chain.json"

$(SYMBOL_OUT)/tb_comma_align/tb: $(SYMBOL_COMMA) $(SYMBOL_DECODER) tb/unit/comma_align/tb_comma_align.sv $(SYMBOL_PKG)
	@mkdir -p $(@D)
	$(SYMBOL_VERILATOR) --top-module tb_comma_align -Mdir $(@D) -o tb $(SYMBOL_COMMA) $(SYMBOL_DECODER) \
	  tb/unit/comma_align/tb_comma_align.sv

check-unit-comma_align: $(SYMBOL_OUT)/tb_comma_align/tb
	$(call symbol_run,$<)
	$< +lock=1 > $<.lock1.log 2>&1 || { tail -n 20 $<.lock1.log; exit 1; }
	grep '^PASS' $<.lock1.log

# The decoder is compared with the model's 8b/10b tables
$(SYMBOL_OUT)/tb_decoder_8b10b/Vdecoder_8b10b: $(SYMBOL_DECODER) tb/unit/decoder_8b10b/tb_decoder_8b10b.cpp \
    model/src/code8b10b.cpp $(SYMBOL_PKG)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 4 -Wno-fatal -Mdir $(@D) -CFLAGS "-std=c++17 -I$(CURDIR)/model/src" \
	  $(SYMBOL_WAIVERS) $(SYMBOL_PKG) $(SYMBOL_DECODER) --top-module decoder_8b10b \
	  $(CURDIR)/tb/unit/decoder_8b10b/tb_decoder_8b10b.cpp $(CURDIR)/model/src/code8b10b.cpp

check-unit-decoder_8b10b: $(SYMBOL_OUT)/tb_decoder_8b10b/Vdecoder_8b10b
	$(call symbol_run,$<)

$(SYMBOL_OUT)/tb_pattern_qualifier/tb: $(SYMBOL_QUALIFIER) tb/unit/pattern_qualifier/tb_pattern_qualifier.sv $(SYMBOL_PKG)
	@mkdir -p $(@D)
	$(SYMBOL_VERILATOR) --top-module tb_pattern_qualifier -Mdir $(@D) -o tb $(SYMBOL_QUALIFIER) \
	  tb/unit/pattern_qualifier/tb_pattern_qualifier.sv

# The same bench on an image without the sequence option, where mode 7 acts as off
$(SYMBOL_OUT)/tb_pattern_qualifier/no_option/tb: $(SYMBOL_QUALIFIER) tb/unit/pattern_qualifier/tb_pattern_qualifier.sv $(SYMBOL_PKG)
	@mkdir -p $(@D)
	$(SYMBOL_VERILATOR) --top-module tb_pattern_qualifier -GOPTION=0 -Mdir $(@D) -o tb $(SYMBOL_QUALIFIER) \
	  tb/unit/pattern_qualifier/tb_pattern_qualifier.sv

check-unit-pattern_qualifier: $(SYMBOL_OUT)/tb_pattern_qualifier/tb $(SYMBOL_OUT)/tb_pattern_qualifier/no_option/tb
	$(call symbol_run,$<)
	$(call symbol_run,$(SYMBOL_OUT)/tb_pattern_qualifier/no_option/tb)

# Planted sequence faults, each of which the bench must fail: the window end taken as
# exclusive, B allowed to borrow A's symbols, and the upper history half fed as in pattern mode
SEQUENCE_BAD := $(SYMBOL_OUT)/tb_pattern_qualifier_bad

.PHONY: check-unit-pattern_qualifier-bad

check-unit-pattern_qualifier-bad:
	@mkdir -p $(SEQUENCE_BAD)
	sed 's/|| !end_gap\[20\];/|| !end_gap[20] \&\& end_gap != 21'"'"'d0;/' $(SYMBOL_QUALIFIER) > $(SEQUENCE_BAD)/end.sv
	sed 's/assign b_after_a     = since_a >= b_length;/assign b_after_a     = 1'"'"'b1;/' $(SYMBOL_QUALIFIER) \
	  > $(SEQUENCE_BAD)/borrow.sv
	sed 's/if (sequence_now) history\[HISTORY\/2\] <= entering;/;/' $(SYMBOL_QUALIFIER) > $(SEQUENCE_BAD)/feed.sv
	set -e; for variant in end borrow feed; do \
	  ! cmp -s $(SYMBOL_QUALIFIER) $(SEQUENCE_BAD)/$$variant.sv; \
	  $(SYMBOL_VERILATOR) --top-module tb_pattern_qualifier -Mdir $(SEQUENCE_BAD)/$$variant -o tb \
	    $(SEQUENCE_BAD)/$$variant.sv tb/unit/pattern_qualifier/tb_pattern_qualifier.sv \
	    > $(SEQUENCE_BAD)/$$variant.build.log 2>&1; \
	  ! $(SEQUENCE_BAD)/$$variant/tb > $(SEQUENCE_BAD)/$$variant.log 2>&1; \
	  grep -m 1 '^FAIL: ' $(SEQUENCE_BAD)/$$variant.log | sed "s/^/$$variant: /"; \
	done

$(SYMBOL_OUT)/tb_symbol_record/tb: $(SYMBOL_RECORD) tb/unit/symbol_record/tb_symbol_record.sv $(SYMBOL_PKG)
	@mkdir -p $(@D)
	$(SYMBOL_VERILATOR) --top-module tb_symbol_record -Mdir $(@D) -o tb $(SYMBOL_RECORD) \
	  tb/unit/symbol_record/tb_symbol_record.sv

check-unit-symbol_record: $(SYMBOL_OUT)/tb_symbol_record/tb
	$(call symbol_run,$<)

$(SYMBOL_OUT)/tb_trig_combiner/tb: $(SYMBOL_COMBINER) tb/unit/trig_combiner/tb_trig_combiner.sv $(SYMBOL_PKG)
	@mkdir -p $(@D)
	$(SYMBOL_VERILATOR) --top-module tb_trig_combiner -Mdir $(@D) -o tb $(SYMBOL_COMBINER) \
	  tb/unit/trig_combiner/tb_trig_combiner.sv

check-unit-trig_combiner: $(SYMBOL_OUT)/tb_trig_combiner/tb
	$(call symbol_run,$<)

$(SYMBOL_OUT)/tb_capture_ring/tb: $(SYMBOL_RING) $(SYMBOL_COMBINER) tb/unit/capture_ring/tb_capture_ring.sv $(SYMBOL_PKG)
	@mkdir -p $(@D)
	$(SYMBOL_VERILATOR) --top-module tb_capture_ring -Mdir $(@D) -o tb $(SYMBOL_COMBINER) $(SYMBOL_RING) \
	  tb/unit/capture_ring/tb_capture_ring.sv

check-unit-capture_ring: $(SYMBOL_OUT)/tb_capture_ring/tb
	$(call symbol_run,$<)

# Out-of-context timing of every unit on two seeds, several minutes each; not part of CI
ooc-symbol:
	set -e; for unit in comma_align decoder_8b10b symbol_record pattern_qualifier trig_combiner capture_ring; do \
	  for seed in 1 2; do flow/ooc/symbol.sh $$unit $$seed; done; \
	done

# The chain with the filter, detector and loop on a clean 8b/10b line
$(SYMBOL_OUT)/tb_trig_chain/tb: $(SYMBOL_CHAIN_RTL) tb/unit/trig_chain/tb_trig_chain.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED $(wildcard rtl/chain/*.vlt flow/lint/*.vlt) \
	  --top-module tb_trig_chain -Mdir $(@D) -o tb $(SYMBOL_CHAIN_RTL) tb/unit/trig_chain/tb_trig_chain.sv

check-unit-trig_chain: $(SYMBOL_OUT)/tb_trig_chain/tb
	$(call symbol_run,$<)
