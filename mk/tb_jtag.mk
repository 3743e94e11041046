# Top-level bench with the design's own JTAG debug master in place of the testbench master

TB_JTAG_OUT       := $(BUILD)/tb-jtag
TB_JTAG_BIN       := $(TB_JTAG_OUT)/obj/tb
TB_JTAG_CASES     := $(sort $(wildcard tests/cases/jtag/*.tb))
TB_JTAG_VERILATOR := $(subst +define+DSO_DEBUG_BUS,+define+TB_JTAG,$(TB_VERILATOR))
TB_JTAG_CHECKS    := $(patsubst tests/cases/jtag/%.tb,check-tb-jtag-%,$(TB_JTAG_CASES))

.PHONY: tb-jtag-build check-tb-jtag-bad $(TB_JTAG_CHECKS)

tb-jtag-build: $(TB_JTAG_BIN)

$(TB_JTAG_BIN): $(TB_RTL) $(TB_SV) tb/top/tb_jtag_bus.svh $(TB_CXX) $(TB_HDR) $(BUILD)/cmodel/libdsomodel.a
	@mkdir -p $(TB_JTAG_OUT)
	$(TB_JTAG_VERILATOR) -Mdir $(TB_JTAG_OUT)/obj -o tb -I$(CURDIR)/tb/top \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/model/gen -I$(CURDIR)/tb/top" \
	  -LDFLAGS "$(abspath $(BUILD))/cmodel/libdsomodel.a -lpthread" \
	  $(TB_RTL) $(TB_SV) $(addprefix $(CURDIR)/,$(TB_CXX)) > $(TB_JTAG_OUT)/verilate.log 2>&1 \
	  || { grep -E '%Error' $(TB_JTAG_OUT)/verilate.log | head -20; exit 1; }
	$(MAKE) -s -C $(TB_JTAG_OUT)/obj -f Vtb_top.mk -j $(TB_JOBS) OPT_FAST=-O2 OPT_SLOW=-O1 VM_PARALLEL_BUILDS=1 tb

$(TB_JTAG_CHECKS): check-tb-jtag-%: tests/cases/jtag/%.tb $(TB_JTAG_BIN)
	@mkdir -p $(TB_JTAG_OUT)/runs
	timeout $(TB_TIMEOUT) $(TB_JTAG_BIN) --case $< --limit-us $(TB_LIMIT_US) > $(TB_JTAG_OUT)/runs/$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|summary|first)|JTAG|by the debug master' $(TB_JTAG_OUT)/runs/$*.log | head -40; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(TB_JTAG_OUT)/runs/$*.log

# The read-back after the TAP reset, planted one bit off, must fail the case on that check alone
check-tb-jtag-bad: $(TB_JTAG_BIN)
	@mkdir -p $(TB_JTAG_OUT)/runs
	timeout $(TB_TIMEOUT) $(TB_JTAG_BIN) --case tests/cases/jtag/debug_path.tb --plant tap_reset \
	  --limit-us $(TB_LIMIT_US) > $(TB_JTAG_OUT)/runs/debug_path-bad.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS)' $(TB_JTAG_OUT)/runs/debug_path-bad.log | head -8; \
	  [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(TB_JTAG_OUT)/runs/debug_path-bad.log) -eq 2 ] && \
	  grep -q '^FAIL .*: JTAG TAP reset during the write of 0003: reads 2468ace0, expected 2468ace1' \
	    $(TB_JTAG_OUT)/runs/debug_path-bad.log
