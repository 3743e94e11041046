# Top-level testbench through the pins, compared with the bit-exact model

TB_OUT       := $(BUILD)/tb
TB_BIN       := $(TB_OUT)/obj/tb
TB_BAD_BIN   := $(TB_OUT)/bad/tb_bad
TB_CASES     := $(sort $(wildcard tests/cases/tb/*.tb))
TB_JOBS      ?= 8
TB_LIMIT_US  ?= 1500
TB_TIMEOUT   ?= 600

TB_PKG := rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/pkg/sys_pkg.sv
TB_RTL := $(TB_PKG) $(filter-out $(TB_PKG),$(wildcard rtl/*/*.sv))

TB_SV  := $(wildcard sim/ecp5/*.v sim/ecp5/*.sv) tb/models/adc_model.sv tb/models/rgmii_partner.sv \
  tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/models/mdio_phy_model.sv tb/top/tb_top.sv
TB_CXX := tb/top/tb_main.cpp model/gen/link.cpp model/gen/code8b10b.cpp
TB_HDR := tb/top/tb_net.h model/include/dso_model.h

TB_VERILATOR := verilator --cc --exe --timing -O2 --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-WAITCONST \
  +define+DSO_DEBUG_BUS --top-module tb_top

TB_CHECKS    := $(patsubst tests/cases/tb/%.tb,check-tb-%,$(TB_CASES))

.PHONY: tb-build tb-bad-build tb-all check-tb-bad check-tb-net check-tb-seg-bad check-tb-rw-bad check-tb-reset-bad rate-run $(TB_CHECKS) \
  check-tb-header-bad check-tb-ip-id-bad check-tb-address-bad check-tb-irq-bad check-tb-flash-limit-bad check-tb-lease-bad \
  check-tb-seq-window-bad check-tb-seq-gate-bad check-tb-seq-count-bad check-tb-seq-events-bad check-tb-seq-1m-bad \
  check-tb-seq-index-bad check-tb-no-option

tb-build: $(TB_BIN)

# The Verilated model is built once and every case runs from it
$(TB_BIN): $(TB_RTL) $(TB_SV) $(TB_CXX) $(TB_HDR) $(BUILD)/cmodel/libdsomodel.a
	@mkdir -p $(TB_OUT)
	$(TB_VERILATOR) -Mdir $(TB_OUT)/obj -o tb \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/model/gen -I$(CURDIR)/tb/top" \
	  -LDFLAGS "$(abspath $(BUILD))/cmodel/libdsomodel.a -lpthread" \
	  $(TB_RTL) $(TB_SV) $(addprefix $(CURDIR)/,$(TB_CXX)) > $(TB_OUT)/verilate.log 2>&1 \
	  || { grep -E '%Error' $(TB_OUT)/verilate.log | head -20; exit 1; }
	$(MAKE) -s -C $(TB_OUT)/obj -f Vtb_top.mk -j $(TB_JOBS) OPT_FAST=-O2 OPT_SLOW=-O1 VM_PARALLEL_BUILDS=1 tb

# Reference whose edge interpolation rounds to nearest instead of down, linked against the same Verilated model
$(TB_OUT)/bad/chain.cpp: model/src/chain.cpp
	@mkdir -p $(@D)
	sed 's|256 \* numerator / denominator|(256 * numerator + denominator / 2) / denominator|' $< > $@
	! cmp -s $< $@

$(TB_BAD_BIN): $(TB_BIN) $(TB_OUT)/bad/chain.cpp
	rm -f $(TB_OUT)/bad/*.o $(TB_OUT)/bad/libbad.a
	$(CMODEL_CXX) -std=c++17 -O2 -Imodel/include -Imodel/src -c $(TB_OUT)/bad/chain.cpp -o $(TB_OUT)/bad/chain.o
	for file in $(filter-out model/src/chain.cpp,$(wildcard model/src/*.cpp)); do \
	  $(CMODEL_CXX) -std=c++17 -O2 -Imodel/include -c $$file -o $(TB_OUT)/bad/$$(basename $$file .cpp).o || exit 1; \
	done
	ar rcs $(TB_OUT)/bad/libbad.a $(TB_OUT)/bad/*.o
	c++ -o $@ $(addprefix $(TB_OUT)/obj/,code8b10b.o link.o tb_main.o verilated.o verilated_dpi.o \
	  verilated_threads.o verilated_timing.o Vtb_top__ALL.a) $(TB_OUT)/bad/libbad.a -lpthread

tb-bad-build: $(TB_BAD_BIN)

# One case per check. The log keeps the full report.
$(TB_CHECKS): check-tb-%: tests/cases/tb/%.tb $(TB_BIN)
	@mkdir -p $(TB_OUT)/runs
	timeout $(TB_TIMEOUT) $(TB_BIN) --case $< --limit-us $(TB_LIMIT_US) > $(TB_OUT)/runs/$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|summary|first)' $(TB_OUT)/runs/$*.log | head -40; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(TB_OUT)/runs/$*.log

# The bad reference must fail the clean case on a compared record, not on a crash or time-out
check-tb-bad: $(TB_BAD_BIN)
	@mkdir -p $(TB_OUT)/runs
	timeout $(TB_TIMEOUT) $(TB_BAD_BIN) --case tests/cases/tb/clean_125m.tb --limit-us $(TB_LIMIT_US) \
	  > $(TB_OUT)/runs/bad.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS|first)' $(TB_OUT)/runs/bad.log | head -8; \
	  [ $$status -eq 1 ] && grep -q '^FAIL .*edges differs at block' $(TB_OUT)/runs/bad.log

# Every case at once, TB_PARALLEL at a time, with one line per case
TB_PARALLEL ?= 6

tb-all: $(TB_BIN)
	@mkdir -p $(TB_OUT)/runs
	@printf '%s\n' $(patsubst tests/cases/tb/%.tb,%,$(TB_CASES)) | xargs -P $(TB_PARALLEL) -I{} sh -c \
	  'timeout $(TB_TIMEOUT) $(TB_BIN) --case tests/cases/tb/{}.tb --limit-us $(TB_LIMIT_US) > $(TB_OUT)/runs/{}.log 2>&1; \
	   echo "{} $$? $$(grep -o "in [0-9.]* s" $(TB_OUT)/runs/{}.log | tail -1)"' | sort > $(TB_OUT)/runs/summary.txt
	@awk '{ print ($$2 == 0 ? "PASS " : "FAIL ") $$1 " (" $$4 " s)" }' $(TB_OUT)/runs/summary.txt
	@! awk '$$2 != 0 { bad = 1 } END { exit !bad }' $(TB_OUT)/runs/summary.txt

# Frame checks of the link partner, each seen failing on a frame with a planted fault
check-tb-net: $(TB_BIN)
	$(TB_BIN) --net-self-test

# A sample planted wrong in the expected segment must fail the readout case on that sample
check-tb-seg-bad: $(TB_BIN)
	@mkdir -p $(TB_OUT)/runs
	timeout $(TB_TIMEOUT) $(TB_BIN) --case tests/cases/tb/net_readout.tb --plant sample --limit-us $(TB_LIMIT_US) \
	  > $(TB_OUT)/runs/seg-bad.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS)' $(TB_OUT)/runs/seg-bad.log | head -8; \
	  [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(TB_OUT)/runs/seg-bad.log) -eq 3 ] && \
	  grep -q '^FAIL .*ch2 sample .* the ADC sent' $(TB_OUT)/runs/seg-bad.log

# Two builds, each with one planted fault caught by its own check: a drain whose event address
# fetch stops at the scan's first write, so the fetch that meets that write is not repeated,
# and an SDRAM slave that stays ready through a system reset. They are apart because CI runs
# the two checks side by side.
$(TB_OUT)/plant-rw/seg_drain.sv: rtl/seg/seg_drain.sv
	@mkdir -p $(@D)
	sed 's/assign match_fetch = phase != G_EVENT ||/assign match_fetch = (phase != G_EVENT \&\& event_count == 9'"'"'d0) ||/' $< > $@
	! cmp -s $< $@

$(TB_OUT)/plant-reset/seg_regs.sv: rtl/seg/seg_regs.sv
	@mkdir -p $(@D)
	sed 's/assign bus_ready = !rst_ctrl \&\& !sys_in_reset;/assign bus_ready = !rst_ctrl;/' $< > $@
	! cmp -s $< $@

# $(1) the build folder, $(2) the planted file of rtl/
define TB_PLANT_BUILD
$(TB_OUT)/$(1)/obj/tb: $(TB_OUT)/$(1)/$(notdir $(2)) $(TB_RTL) $(TB_SV) $(TB_CXX) $(TB_HDR) $(BUILD)/cmodel/libdsomodel.a
	$(TB_VERILATOR) -Mdir $(TB_OUT)/$(1)/obj -o tb \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/model/gen -I$(CURDIR)/tb/top" \
	  -LDFLAGS "$(abspath $(BUILD))/cmodel/libdsomodel.a -lpthread" \
	  $$(filter-out $(2),$(TB_RTL)) $(TB_OUT)/$(1)/$(notdir $(2)) $(TB_SV) \
	  $(addprefix $(CURDIR)/,$(TB_CXX)) > $(TB_OUT)/$(1)/verilate.log 2>&1 \
	  || { grep -E '%Error' $(TB_OUT)/$(1)/verilate.log | head -20; exit 1; }
	$$(MAKE) -s -C $(TB_OUT)/$(1)/obj -f Vtb_top.mk -j $(TB_JOBS) OPT_FAST=-O2 OPT_SLOW=-O1 VM_PARALLEL_BUILDS=1 tb
endef
$(eval $(call TB_PLANT_BUILD,plant-rw,rtl/seg/seg_drain.sv))
$(eval $(call TB_PLANT_BUILD,plant-reset,rtl/seg/seg_regs.sv))

# The no_rw_check monitor must report the drain's fetch on the readout case
check-tb-rw-bad: $(TB_OUT)/plant-rw/obj/tb
	@mkdir -p $(TB_OUT)/runs
	timeout $(TB_TIMEOUT) $< --case tests/cases/tb/net_readout.tb --limit-us $(TB_LIMIT_US) \
	  > $(TB_OUT)/runs/rw-bad.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS)' $(TB_OUT)/runs/rw-bad.log | head -8; \
	  [ $$status -eq 1 ] && grep -q '^FAIL .*drain event table, a fetch that met a scan write used without a repeat' \
	  $(TB_OUT)/runs/rw-bad.log

# The port assertion must report the SDRAM slave's answer during the system reset
check-tb-reset-bad: $(TB_OUT)/plant-reset/obj/tb
	@mkdir -p $(TB_OUT)/runs
	timeout $(TB_TIMEOUT) $< --case tests/cases/tb/sys_reset.tb --limit-us $(TB_LIMIT_US) \
	  > $(TB_OUT)/runs/reset-bad.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS)' $(TB_OUT)/runs/reset-bad.log | head -8; \
	  [ $$status -eq 1 ] && grep -q '^FAIL .*SDRAM slave took a transfer at 3000 while the logic behind it was in reset' \
	  $(TB_OUT)/runs/reset-bad.log

# Planted wrong expectations (--plant) of the header, IPv4 identification, address, PHY interrupt, flash
# limit and lease checks. Each case must end with a failure of its planted checks, not a time-out.
TB_COMMA := ,
TB_PLANT_RUN = mkdir -p $(TB_OUT)/runs; timeout $(TB_TIMEOUT) $(TB_BIN) --case tests/cases/tb/$(1).tb --plant $(2) \
  --limit-us $(TB_LIMIT_US) > $(TB_OUT)/runs/$(1)-bad.log 2>&1; status=$$?; \
  grep -E '^(FAIL|PASS)' $(TB_OUT)/runs/$(1)-bad.log | head -8; \
  [ $$status -eq 1 ] && ! grep -q ': time-out at' $(TB_OUT)/runs/$(1)-bad.log

check-tb-header-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,header_status,matched$(TB_COMMA)status) && \
	  grep -q '^FAIL .*: matched symbol 0 is' $(TB_OUT)/runs/header_status-bad.log && \
	  grep -q '^FAIL .*: ch3 flags bits 1 to 7 is' $(TB_OUT)/runs/header_status-bad.log

check-tb-ip-id-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,net_ip_id,ip_id) && \
	  grep -q '^FAIL .*: IPv4 frame 3 from the image has identification 3, expected 4' $(TB_OUT)/runs/net_ip_id-bad.log

check-tb-address-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,net_address_change,address$(TB_COMMA)payload) && \
	  grep -q '^FAIL .*: reply to the write of 4003 came from' $(TB_OUT)/runs/net_address_change-bad.log && \
	  grep -q '^FAIL .*: data frame of slot .* with 2048 bytes, expected .* with 1024 bytes' \
	    $(TB_OUT)/runs/net_address_change-bad.log

check-tb-irq-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,mdio_interrupt,irq) && \
	  grep -q '^FAIL .*: MDIO_STATUS 00000006 and PHY_IRQ 00000001, expected the interrupt asserted and PHY_IRQ 0' \
	    $(TB_OUT)/runs/mdio_interrupt-bad.log

check-tb-flash-limit-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,flash_limits,flash_limit) && \
	  grep -q '^FAIL .*: flash program: time limit loaded with 500000 control clocks, expected 500001' \
	    $(TB_OUT)/runs/flash_limits-bad.log

check-tb-lease-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,lease_timeout,lease) && \
	  grep -q '^FAIL .*: lease ended more than 1.0 us before its timeout' $(TB_OUT)/runs/lease_timeout-bad.log

# Planted wrong expectations of the sequence cases
check-tb-seq-window-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,seq_window,sequence$(TB_COMMA)phases) && \
	  grep -q '^FAIL .*: ch0: B at block .* did not fire, expected it to fire' $(TB_OUT)/runs/seq_window-bad.log && \
	  grep -q '^FAIL .*: A.s end tested at 0 sample phases of its block' $(TB_OUT)/runs/seq_window-bad.log

check-tb-seq-gate-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,seq_gate,candidates$(TB_COMMA)distance) && \
	  grep -q '^FAIL .*: ch0: 1 sequence events, expected 0 to 0' $(TB_OUT)/runs/seq_gate-bad.log && \
	  grep -q '^FAIL .*: sequence_distance is' $(TB_OUT)/runs/seq_gate-bad.log

check-tb-seq-count-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,seq_count,a_matches) && \
	  grep -q '^FAIL .*: ch0 A_MATCHES reads .*, the taps counted' $(TB_OUT)/runs/seq_count-bad.log

check-tb-seq-events-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,seq_events,candidates) && \
	  grep -q '^FAIL .*: ch0: 1 sequence events, expected 0 to 0' $(TB_OUT)/runs/seq_events-bad.log

check-tb-seq-1m-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,seq_1m,sequence) && \
	  grep -q '^FAIL .*: ch1: B at block .* did not fire, expected it to fire' $(TB_OUT)/runs/seq_1m-bad.log

check-tb-seq-index-bad: $(TB_BIN)
	$(call TB_PLANT_RUN,seq_index_2p32,across) && \
	  grep -q '^FAIL .*: ch0: no B fired for an A before the carry' $(TB_OUT)/runs/seq_index_2p32-bad.log

# The image without the sequence option: dso_top built with SEQUENCE_OPTION = 0 and the reference
# without the option, in a second Verilated model of its own
TB_NO_OPTION_BIN  := $(TB_OUT)/no-option/obj/tb
TB_NO_OPTION_JOBS ?= 4

$(TB_NO_OPTION_BIN): $(TB_RTL) $(TB_SV) $(TB_CXX) $(TB_HDR) $(BUILD)/cmodel/libdsomodel.a
	@mkdir -p $(TB_OUT)/no-option
	$(TB_VERILATOR) -GSEQUENCE_OPTION=0 -Mdir $(TB_OUT)/no-option/obj -o tb \
	  -CFLAGS "-std=c++17 -DTB_NO_SEQUENCE_OPTION -I$(CURDIR)/model/include -I$(CURDIR)/model/gen -I$(CURDIR)/tb/top" \
	  -LDFLAGS "$(abspath $(BUILD))/cmodel/libdsomodel.a -lpthread" \
	  $(TB_RTL) $(TB_SV) $(addprefix $(CURDIR)/,$(TB_CXX)) > $(TB_OUT)/no-option/verilate.log 2>&1 \
	  || { grep -E '%Error' $(TB_OUT)/no-option/verilate.log | head -20; exit 1; }
	$(MAKE) -s -C $(TB_OUT)/no-option/obj -f Vtb_top.mk -j $(TB_NO_OPTION_JOBS) OPT_FAST=-O2 OPT_SLOW=-O1 VM_PARALLEL_BUILDS=1 tb

# The case must pass, and the same case with the capability expectation planted wrong must fail on it.
# Both runs are in one check because the second Verilated model is built by this check alone.
check-tb-no-option: $(TB_NO_OPTION_BIN)
	@mkdir -p $(TB_OUT)/runs
	timeout $(TB_TIMEOUT) $< --case tests/cases/tb/no_option/seq_mode7.tb --limit-us $(TB_LIMIT_US) \
	  > $(TB_OUT)/runs/no-option.log 2>&1; status=$$?; grep -E '^(FAIL|PASS|summary)' $(TB_OUT)/runs/no-option.log | head -20; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(TB_OUT)/runs/no-option.log
	timeout $(TB_TIMEOUT) $< --case tests/cases/tb/no_option/seq_mode7.tb --plant capability --limit-us $(TB_LIMIT_US) \
	  > $(TB_OUT)/runs/no-option-bad.log 2>&1; status=$$?; grep -E '^(FAIL|PASS)' $(TB_OUT)/runs/no-option-bad.log | head -8; \
	  [ $$status -eq 1 ] && ! grep -q ': time-out at' $(TB_OUT)/runs/no-option-bad.log && \
	  grep -q '^FAIL .*: CAPABILITY reads 00000000, expected 00000001' $(TB_OUT)/runs/no-option-bad.log

# Full-rate readout outside CI: twenty full-depth records back to back with a
# host turnaround of 100 us, about 45 ms of simulated time
rate-run: $(TB_BIN)
	@mkdir -p $(TB_OUT)/runs
	$(TB_BIN) --case tests/cases/rate/full_rate.tb --limit-us 60000 > $(TB_OUT)/runs/full_rate.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|summary)|full rate|SDRAM: |TX_UNDERRUNS' $(TB_OUT)/runs/full_rate.log | tail -30; [ $$status -eq 0 ]
