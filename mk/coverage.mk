# Line coverage of the RTL over the top-level cases, for the release

COV_OUT     := $(BUILD)/coverage
COV_BIN     := $(COV_OUT)/obj/tb
COV_CASES   ?= $(sort $(wildcard tests/cases/tb/*.tb))
COV_RATE    ?= 0
COV_MIN     ?= 90
COV_PARALLEL ?= 3
COV_REPORT  := scripts/coverage_report.py

# This file is read before mk/tb.mk, so the prerequisites are listed here again
COV_RTL   := $(wildcard rtl/*/*.sv)
COV_BENCH := $(wildcard sim/ecp5/*.v sim/ecp5/*.sv tb/models/*.sv tb/top/*) model/gen/link.cpp \
  model/gen/code8b10b.cpp model/include/dso_model.h

# Rate run only on request, because it takes about 40 minutes. The JTAG cases run on a build
# with the design's own debug master.
COV_JTAG_CASES ?= $(sort $(wildcard tests/cases/jtag/*.tb))
COV_JTAG_BIN   := $(COV_OUT)/jtag/obj/tb
COV_RUNS := $(COV_CASES) $(COV_JTAG_CASES) $(if $(filter 1,$(COV_RATE)),tests/cases/rate/full_rate.tb)

.PHONY: coverage coverage-build coverage-run coverage-report check-coverage-report check-coverage-report-bad \
  check-tb-cov-bad

coverage-build: $(COV_BIN)

$(COV_BIN): $(COV_RTL) $(COV_BENCH) $(BUILD)/cmodel/libdsomodel.a
	@mkdir -p $(COV_OUT)
	$(TB_VERILATOR) --coverage-line -Mdir $(COV_OUT)/obj -o tb \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/model/gen -I$(CURDIR)/tb/top" \
	  -LDFLAGS "$(abspath $(BUILD))/cmodel/libdsomodel.a -lpthread" \
	  $(TB_RTL) $(TB_SV) $(addprefix $(CURDIR)/,$(TB_CXX)) > $(COV_OUT)/verilate.log 2>&1 \
	  || { grep -E '%Error' $(COV_OUT)/verilate.log | head -20; exit 1; }
	$(MAKE) -s -C $(COV_OUT)/obj -f Vtb_top.mk -j $(TB_JOBS) OPT_FAST=-O2 OPT_SLOW=-O1 VM_PARALLEL_BUILDS=1 tb

$(COV_JTAG_BIN): $(COV_RTL) $(COV_BENCH) $(BUILD)/cmodel/libdsomodel.a
	@mkdir -p $(COV_OUT)/jtag
	$(TB_JTAG_VERILATOR) --coverage-line -Mdir $(COV_OUT)/jtag/obj -o tb -I$(CURDIR)/tb/top \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/model/gen -I$(CURDIR)/tb/top" \
	  -LDFLAGS "$(abspath $(BUILD))/cmodel/libdsomodel.a -lpthread" \
	  $(TB_RTL) $(TB_SV) $(addprefix $(CURDIR)/,$(TB_CXX)) > $(COV_OUT)/jtag/verilate.log 2>&1 \
	  || { grep -E '%Error' $(COV_OUT)/jtag/verilate.log | head -20; exit 1; }
	$(MAKE) -s -C $(COV_OUT)/jtag/obj -f Vtb_top.mk -j $(TB_JOBS) OPT_FAST=-O2 OPT_SLOW=-O1 VM_PARALLEL_BUILDS=1 tb

# The product's top, without the testbench's debug master, gives the files of
# the design and every coverage point that it holds, each with a count of zero
COV_PRODUCT = --top-module dso_top $(TB_RTL) $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)
COV_POINTS  := $(COV_OUT)/points/points

$(COV_OUT)/design.json: $(COV_RTL)
	@mkdir -p $(COV_OUT)
	verilator --json-only --json-only-output $(COV_OUT)/design.tree.json --json-only-meta-output $(COV_OUT)/design.meta.json \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN $(COV_PRODUCT) > $(COV_OUT)/design.log 2>&1 \
	  || { grep -E '%Error' $(COV_OUT)/design.log | head -20; exit 1; }
	mv $(COV_OUT)/design.tree.json $@

$(COV_POINTS): $(COV_RTL) tb/cov/points_main.cpp
	@mkdir -p $(COV_OUT)/points
	verilator --cc --exe --timing -O0 --timescale 1ps/1ps --coverage-line -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-WAITCONST -Mdir $(COV_OUT)/points -o points \
	  $(COV_PRODUCT) $(CURDIR)/tb/cov/points_main.cpp > $(COV_OUT)/points.log 2>&1 \
	  || { grep -E '%Error' $(COV_OUT)/points.log | head -20; exit 1; }
	$(MAKE) -s -C $(COV_OUT)/points -f Vdso_top.mk -j $(TB_JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 VM_PARALLEL_BUILDS=1 points

$(COV_OUT)/design.dat: $(COV_POINTS)
	$(COV_POINTS) $@

# Every case writes its own data. A case that fails or writes none is marked in
# the summary, and the report fails on it unless it is a listed known miss.
# A coverage build runs the flash cases at about half the speed of the CI build, and a
# loaded machine halves it again, so its cases get a longer time-out than CI's
COV_TIMEOUT ?= 1800

coverage-run: $(COV_BIN) $(if $(COV_JTAG_CASES),$(COV_JTAG_BIN))
	@[ -n "$(strip $(COV_RUNS))" ] || { echo "coverage: no cases to run"; exit 1; }
	@rm -rf $(COV_OUT)/runs && mkdir -p $(COV_OUT)/runs
	@printf '%s\n' $(COV_RUNS) | xargs -P $(COV_PARALLEL) -I{} sh -c \
	  'name=$$(basename {} .tb); \
	   case {} in tests/cases/jtag/*) bench=$(COV_JTAG_BIN);; *) bench=$(COV_BIN);; esac; \
	   nice -n 10 timeout $(if $(filter 1,$(COV_RATE)),3600,$(COV_TIMEOUT)) $$bench --case {} \
	     --limit-us $$(case {} in *full_rate*) echo 60000;; *) echo $(TB_LIMIT_US);; esac) \
	     --coverage $(COV_OUT)/runs/$$name.dat > $(COV_OUT)/runs/$$name.log 2>&1; \
	   status=$$?; grep -q "^PASS" $(COV_OUT)/runs/$$name.log || status=1; [ -s $(COV_OUT)/runs/$$name.dat ] || status=1; \
	   echo "$$name $$status $$(grep -o "in [0-9.]* s" $(COV_OUT)/runs/$$name.log | tail -1)"' \
	  | sort > $(COV_OUT)/runs/summary.txt
	@awk '{ print ($$2 == 0 ? "PASS " : "FAIL ") $$1 " (" $$4 " s)" }' $(COV_OUT)/runs/summary.txt
	@[ $$(wc -l < $(COV_OUT)/runs/summary.txt) -eq $(words $(COV_RUNS)) ]

# Files that no case runs because the bench stands in for them, as FILE=REASON. The JTAG
# master is covered by the JTAG cases.
COV_REPLACED :=

coverage-report: $(COV_OUT)/design.json $(COV_OUT)/design.dat
	rm -f $(COV_OUT)/merged.dat
	verilator_coverage --write $(COV_OUT)/merged.dat $(COV_OUT)/runs/*.dat
	python3 $(COV_REPORT) --data $(COV_OUT)/merged.dat --points $(COV_OUT)/design.dat \
	  --tree $(COV_OUT)/design.json --meta $(COV_OUT)/design.meta.json --rtl rtl \
	  $(if $(COV_REPLACED),--replaced "$(COV_REPLACED)") \
	  --cases $(COV_OUT)/runs/summary.txt --known-misses tests/known_misses.txt --min $(COV_MIN) \
	  --output $(COV_OUT)/report.md

coverage:
	@$(MAKE) --no-print-directory coverage-run
	@$(MAKE) --no-print-directory coverage-report

# Report script on a small design of its own: the full stimulus passes, and
# a partial stimulus, a file dropped from the data and a failed case must fail
COV_FIXTURE     := tests/cases/coverage
COV_FIXTURE_OUT := $(BUILD)/coverage-fixture
COV_FIXTURE_SV  := rtl/lib/counter.sv rtl/lib/framer.sv rtl/lib/wiring.sv bench.sv
COV_FIXTURE_RUN = python3 $(CURDIR)/$(COV_REPORT) --root $(COV_FIXTURE) --rtl rtl \
  --design-files $(COV_FIXTURE)/design_files.txt --points $(COV_FIXTURE_OUT)/full.dat

$(COV_FIXTURE_OUT)/full.dat $(COV_FIXTURE_OUT)/part.dat &: $(addprefix $(COV_FIXTURE)/,$(COV_FIXTURE_SV))
	@mkdir -p $(COV_FIXTURE_OUT)
	cd $(COV_FIXTURE) && verilator --binary --coverage-line -Wno-fatal --top-module bench \
	  -Mdir $(abspath $(COV_FIXTURE_OUT))/obj $(COV_FIXTURE_SV) > $(abspath $(COV_FIXTURE_OUT))/verilate.log 2>&1 \
	  || { grep -E '%Error' $(abspath $(COV_FIXTURE_OUT))/verilate.log | head; exit 1; }
	$(COV_FIXTURE_OUT)/obj/Vbench +full +verilator+coverage+file+$(COV_FIXTURE_OUT)/full.dat > $(COV_FIXTURE_OUT)/full.log
	$(COV_FIXTURE_OUT)/obj/Vbench +verilator+coverage+file+$(COV_FIXTURE_OUT)/part.dat > $(COV_FIXTURE_OUT)/part.log

check-coverage-report: $(COV_FIXTURE_OUT)/full.dat
	$(COV_FIXTURE_RUN) --data $(COV_FIXTURE_OUT)/full.dat --cases $(COV_FIXTURE)/summary_pass.txt \
	  > $(COV_FIXTURE_OUT)/pass.txt; status=$$?; cat $(COV_FIXTURE_OUT)/pass.txt; [ $$status -eq 0 ] && \
	  grep -q '^PASS line coverage 100.0 %' $(COV_FIXTURE_OUT)/pass.txt && \
	  grep -q '^Not in the design: rtl/place/unused.sv' $(COV_FIXTURE_OUT)/pass.txt && \
	  grep -q 'types and constants only): rtl/lib/wiring.sv' $(COV_FIXTURE_OUT)/pass.txt && \
	  grep -q '^  rtl/lib/counter.sv: 15-17$$' $(COV_FIXTURE_OUT)/pass.txt

check-coverage-report-bad: $(COV_FIXTURE_OUT)/full.dat $(COV_FIXTURE_OUT)/part.dat
	$(COV_FIXTURE_RUN) --data $(COV_FIXTURE_OUT)/part.dat --cases $(COV_FIXTURE)/summary_pass.txt \
	  > $(COV_FIXTURE_OUT)/low.txt; status=$$?; cat $(COV_FIXTURE_OUT)/low.txt; [ $$status -eq 1 ] && \
	  grep -q '^FAIL total line coverage .* is under 90 %' $(COV_FIXTURE_OUT)/low.txt && \
	  grep -q '^rtl/lib/framer.sv' $(COV_FIXTURE_OUT)/low.txt && ! grep -q '^rtl/lib/counter.sv' $(COV_FIXTURE_OUT)/low.txt
	grep -v 'framer\.sv' $(COV_FIXTURE_OUT)/full.dat > $(COV_FIXTURE_OUT)/missing.dat
	$(COV_FIXTURE_RUN) --data $(COV_FIXTURE_OUT)/missing.dat --cases $(COV_FIXTURE)/summary_pass.txt \
	  > $(COV_FIXTURE_OUT)/missing.txt; status=$$?; cat $(COV_FIXTURE_OUT)/missing.txt; [ $$status -eq 1 ] && \
	  grep -q '^FAIL rtl/lib/framer.sv: in the design but missing from the case data' $(COV_FIXTURE_OUT)/missing.txt
	$(COV_FIXTURE_RUN) --data $(COV_FIXTURE_OUT)/full.dat --cases $(COV_FIXTURE)/summary_fail.txt \
	  > $(COV_FIXTURE_OUT)/failed.txt; status=$$?; cat $(COV_FIXTURE_OUT)/failed.txt; [ $$status -eq 1 ] && \
	  grep -q '^FAIL case other failed' $(COV_FIXTURE_OUT)/failed.txt


# The checks that the coverage cases brought in must fail when they expect
# something else: every refusal of the register case with the next code up,
# the repeated OPEN with a new epoch, both short datagrams with opcode 0x81
# and each long frame with the other outcome
check-tb-cov-bad: $(BUILD)/tb/obj/tb
	@mkdir -p $(TB_OUT)/runs
	timeout $(TB_TIMEOUT) $(TB_BIN) --case tests/cases/tb/cov_registers.tb --plant refused --limit-us $(TB_LIMIT_US) \
	  > $(TB_OUT)/runs/cov-bad.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS)' $(TB_OUT)/runs/cov-bad.log | head -40; \
	  [ $$status -eq 1 ] && [ $$(grep -c '^FAIL .* refused with ' $(TB_OUT)/runs/cov-bad.log) -eq \
	    $$(grep -c '^refused ' tests/cases/tb/cov_registers.tb) ]
	timeout $(TB_TIMEOUT) $(TB_BIN) --case tests/cases/tb/cov_net_session.tb --plant open-repeat,short,long \
	  --limit-us $(TB_LIMIT_US) > $(TB_OUT)/runs/cov-net-bad.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS)' $(TB_OUT)/runs/cov-net-bad.log | head -12; \
	  [ $$status -eq 1 ] && [ $$(grep -c '^FAIL .* repeated OPEN answered ' $(TB_OUT)/runs/cov-net-bad.log) -eq 1 ] && \
	  [ $$(grep -c '^FAIL .* datagram of [0-9]* bytes answered' $(TB_OUT)/runs/cov-net-bad.log) -eq 2 ] && \
	  [ $$(grep -c '^FAIL .* frame of [0-9]* bytes .*answered, RX_DROPPED' $(TB_OUT)/runs/cov-net-bad.log) -eq 3 ]
