# Top level: pin check, lint, synthesis and pack, full place and route
TOP_OUT   := $(BUILD)/top

.PHONY: check-pins check-pins-faults check-lint check-carry-chains check-carry-chains-bad check-router-watch check-synth check-unit-bus check-unit-top check-unit-reset ooc-top pnr pin-table area

# Ports of the elaborated top level, with its instances removed
$(TOP_OUT)/ports.json: $(wildcard rtl/*/*.sv) flow/sources.sh
	@mkdir -p $(TOP_OUT)
	flow/sources.sh > $(TOP_OUT)/ports-sources.txt
	yosys -q -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $$(tr '\n' ' ' < $(TOP_OUT)/ports-sources.txt) --top dso_top; delete dso_top/c:*; \
	  hierarchy -top dso_top; write_json $@"

check-pins: $(TOP_OUT)/ports.json
	python3 scripts/pinplan.py check --netlist $<

check-pins-faults: $(TOP_OUT)/ports.json
	scripts/pinplan_faults.sh $<

pin-table: $(TOP_OUT)/ports.json
	python3 scripts/pinplan.py table --netlist $<

# The pin table of doc/interface.rst against the constraints, and once against a
# copy with led[2] moved to a free pin of its bank, which passes the pin check
.PHONY: check-pin-table check-pin-table-bad
check-pin-table: $(TOP_OUT)/ports.json
	python3 scripts/pinplan.py compare --netlist $<

check-pin-table-bad: $(TOP_OUT)/ports.json
	sed 's/"led\[2\]" SITE "A4"/"led[2]" SITE "A7"/' constraints/dso.lpf > $(TOP_OUT)/pin-table-bad.lpf
	! cmp -s constraints/dso.lpf $(TOP_OUT)/pin-table-bad.lpf
	python3 scripts/pinplan.py check --lpf $(TOP_OUT)/pin-table-bad.lpf --netlist $<
	python3 scripts/pinplan.py compare --lpf $(TOP_OUT)/pin-table-bad.lpf --netlist $< \
	  > $(TOP_OUT)/pin-table-bad.log; status=$$?; cat $(TOP_OUT)/pin-table-bad.log; \
	  [ $$status -eq 1 ] && grep -q '^pin table: FAILED' $(TOP_OUT)/pin-table-bad.log \
	  && grep -q '^+     - A7$$' $(TOP_OUT)/pin-table-bad.log

check-lint:
	@mkdir -p $(TOP_OUT)
	flow/sources.sh > $(TOP_OUT)/lint-sources.txt
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module dso_top \
	  $$(find rtl flow/lint -name '*.vlt' | sort) $$(tr '\n' ' ' < $(TOP_OUT)/lint-sources.txt) \
	  $$(find sim/ecp5 -name '*.sv' -o -name '*.v' | sort)

check-unit-bus:
	rm -rf $(TOP_OUT)/tb_bus
	@mkdir -p $(TOP_OUT)
	verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME --top-module tb_bus \
	  -Mdir $(TOP_OUT)/tb_bus -o tb_bus rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv \
	  rtl/bus/bus_master_mux.sv rtl/bus/bus_interconnect.sv rtl/bus/global_regs.sv \
	  tb/unit/bus/tb_bus_slave.sv tb/unit/bus/tb_bus.sv > $(TOP_OUT)/tb_bus.build.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/tb_bus.build.log; exit 1; }
	$(TOP_OUT)/tb_bus/tb_bus | tee $(TOP_OUT)/tb_bus.log
	grep -q "^PASS tb_bus" $(TOP_OUT)/tb_bus.log

check-unit-top:
	rm -rf $(TOP_OUT)/tb_top
	@mkdir -p $(TOP_OUT)
	flow/sources.sh > $(TOP_OUT)/tb-sources.txt
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DDSO_DEBUG_BUS \
	  --top-module tb_top_smoke -Mdir $(TOP_OUT)/tb_top -o tb_top \
	  $$(tr '\n' ' ' < $(TOP_OUT)/tb-sources.txt) $$(find sim/ecp5 -name '*.sv' -o -name '*.v' | sort) \
	  tb/unit/top/tb_top_smoke.sv > $(TOP_OUT)/tb_top.build.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/tb_top.build.log; exit 1; }
	$(TOP_OUT)/tb_top/tb_top | tee $(TOP_OUT)/tb_top.log
	grep -q "^PASS tb_top_smoke" $(TOP_OUT)/tb_top.log

check-unit-reset:
	@mkdir -p $(TOP_OUT)
	iverilog -g2012 -o $(TOP_OUT)/tb_reset.vvp -s tb_reset rtl/sys/reset_sync.sv rtl/sys/reset_ctrl.sv \
	  rtl/sys/sys_pll.sv rtl/sys/trig_pll.sv rtl/sys/eth_rx_pll.sv sim/ecp5/EHXPLLL.sv tb/unit/top/tb_reset.sv
	timeout 300 vvp -n $(TOP_OUT)/tb_reset.vvp | tee $(TOP_OUT)/tb_reset.log
	grep -q "^PASS tb_reset" $(TOP_OUT)/tb_reset.log

# The carry-chain rewrite of flow/synth.sh against the RTL, and once with a
# planted fault (a carry in of 1 started as 0), which must fail
check-carry-chains:
	flow/check_carry_chains.sh

check-carry-chains-bad:
	@mkdir -p $(BUILD)/carry-bad
	sed 's/"1": 0x0008}/"1": 0x0000}/' flow/carry_chains.py > $(BUILD)/carry-bad/carry_chains.py
	cmp -s flow/carry_chains.py $(BUILD)/carry-bad/carry_chains.py && { echo "FAIL: fault not planted"; exit 1; } || true
	if CARRY_SCRIPT=$(BUILD)/carry-bad/carry_chains.py CARRY_OUT=$(BUILD)/carry-bad flow/check_carry_chains.sh \
	  > $(BUILD)/carry-bad/check.log 2>&1; then echo "FAIL: the check passed a broken rewrite"; exit 1; fi
	grep -q '^FAIL: [0-9]* mismatches' $(BUILD)/carry-bad/check.log
	@echo "PASS: the carry-chain check fails on a carry in of 1 started as 0"

# The router watch replayed on two router1 logs: the converging one must run
# on, the stalling one must be stopped. The watch then runs live on the
# stalling log against a stand-in process, which it must end.
check-router-watch:
	@mkdir -p $(BUILD)
	python3 flow/router_watch.py --replay tests/cases/router/router1_converging.log
	status=0; python3 flow/router_watch.py --replay tests/cases/router/router1_stalling.log \
	  > $(BUILD)/router-watch.txt || status=$$?; cat $(BUILD)/router-watch.txt; [ $$status -eq 1 ]
	grep -q 'stopped, router1 stalled' $(BUILD)/router-watch.txt
	rm -f $(BUILD)/router-watch.stopped
	sleep 120 & standin=$$!; \
	  ROUTER_WATCH_POLL=0.2 timeout 30 python3 flow/router_watch.py tests/cases/router/router1_stalling.log \
	    $$standin $(BUILD)/router-watch.stopped; \
	  wait $$standin; status=$$?; [ $$status -eq 143 ]
	cat $(BUILD)/router-watch.stopped
	grep -q '^router1 stalled: .* arcs left after' $(BUILD)/router-watch.stopped

# The clock lines of the flash-image step and the place-and-route summary on a made-up routed seed,
# then on copies with a clock that no constraint names and with JTCK timed at nextpnr's default
# of 12 MHz, as in release 1.0, where it reached 20.5 MHz. Each copy must fail on that clock.
.PHONY: check-pnr-clocks check-pnr-clocks-bad
PNR_CLOCKS_CASE := tests/cases/pnr_clocks
PNR_CLOCKS_OUT  := $(BUILD)/pnr-clocks

# A seed folder as flow/pnr.sh leaves it, with the case's log and report
define pnr_clocks_seed
	rm -rf $(1)
	@mkdir -p $(1)/seed1
	cp $(PNR_CLOCKS_CASE)/pnr.log $(PNR_CLOCKS_CASE)/report.json tests/cases/budgets/routed.json $(1)/seed1/
	echo 0 > $(1)/seed1/status
	echo "1200.00 s, 2000000 KB" > $(1)/seed1/time.txt
	echo "crossings: 10 paths in 2 groups, 10 bounded, 0 failures" > $(1)/seed1/crossings.md
	echo "budgets: PASS, 15 margins, smallest 0.60 ns" > $(1)/seed1/budgets.md
endef

check-pnr-clocks:
	$(call pnr_clocks_seed,$(PNR_CLOCKS_OUT)/good)
	python3 flow/pnr_clocks.py shipped $(PNR_CLOCKS_OUT)/good/seed1 | tee $(PNR_CLOCKS_OUT)/good/clocks.txt
	grep -q '^flash-image: clock shipped u_jtag.jtck: 183.90 MHz, constraint 25.00 MHz, met (routed)$$' \
	  $(PNR_CLOCKS_OUT)/good/clocks.txt
	grep -q '^flash-image: timing shipped: every clock met on seed1$$' $(PNR_CLOCKS_OUT)/good/clocks.txt
	python3 flow/pnr_summary.py $(PNR_CLOCKS_OUT)/good 1 > $(PNR_CLOCKS_OUT)/good/summary.md
	grep '^| 1 |' $(PNR_CLOCKS_OUT)/good/summary.md
	grep -q '^| 1 | met | $$glbnet$$clk_sys 125.80 MHz at 125.00 | 0 |' $(PNR_CLOCKS_OUT)/good/summary.md

check-pnr-clocks-bad:
	$(call pnr_clocks_seed,$(PNR_CLOCKS_OUT)/unlisted)
	printf "Info: Max frequency for clock \047\$$glbnet\$$u_debug.clk\047: 90.00 MHz (PASS at 12.00 MHz)\n" \
	  >> $(PNR_CLOCKS_OUT)/unlisted/seed1/pnr.log
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['fmax']['\$$glbnet\$$u_debug.clk'] = {'achieved': 90.0, 'constraint': 12.0}; \
	  json.dump(report, open(sys.argv[1], 'w'))" $(PNR_CLOCKS_OUT)/unlisted/seed1/report.json
	$(call pnr_clocks_seed,$(PNR_CLOCKS_OUT)/default)
	sed -i "s/'\$$glbnet\$$u_jtag.jtck': 183.90 MHz (PASS at 25.00 MHz)/'\$$glbnet\$$u_jtag.jtck': 20.50 MHz (PASS at 12.00 MHz)/" \
	  $(PNR_CLOCKS_OUT)/default/seed1/pnr.log
	sed -i 's/"\$$glbnet\$$u_jtag.jtck": {"achieved": 183.9, "constraint": 25.0}/"\$$glbnet\$$u_jtag.jtck": {"achieved": 20.5, "constraint": 12.0}/' \
	  $(PNR_CLOCKS_OUT)/default/seed1/report.json
	for copy in unlisted default; do \
	  ! cmp -s $(PNR_CLOCKS_CASE)/pnr.log $(PNR_CLOCKS_OUT)/$$copy/seed1/pnr.log || exit 1; \
	  ! cmp -s $(PNR_CLOCKS_CASE)/report.json $(PNR_CLOCKS_OUT)/$$copy/seed1/report.json || exit 1; \
	  if python3 flow/pnr_clocks.py shipped $(PNR_CLOCKS_OUT)/$$copy/seed1 > $(PNR_CLOCKS_OUT)/$$copy/clocks.txt; then \
	    echo "FAIL: the clock lines passed $$copy"; exit 1; fi; \
	  if python3 flow/pnr_summary.py $(PNR_CLOCKS_OUT)/$$copy 1 > $(PNR_CLOCKS_OUT)/$$copy/summary.md; then \
	    echo "FAIL: the summary passed $$copy"; exit 1; fi; \
	  grep 'timing\|u_debug\|jtck' $(PNR_CLOCKS_OUT)/$$copy/clocks.txt; grep '^| 1 |' $(PNR_CLOCKS_OUT)/$$copy/summary.md; \
	done
	grep -q "^flash-image: clock shipped u_debug.clk: 90.00 MHz, constraint 12.00 MHz, missed (routed), not constrained (nextpnr's default)$$" \
	  $(PNR_CLOCKS_OUT)/unlisted/clocks.txt
	grep -q '^flash-image: timing shipped: not met on seed1: u_debug.clk$$' $(PNR_CLOCKS_OUT)/unlisted/clocks.txt
	grep -q "^| 1 | missed | \$$glbnet\$$u_debug.clk not constrained (nextpnr's default); " $(PNR_CLOCKS_OUT)/unlisted/summary.md
	grep -q '^flash-image: clock shipped u_jtag.jtck: 20.50 MHz, constraint 12.00 MHz, missed (routed), against the 25.00 MHz of the constraints$$' \
	  $(PNR_CLOCKS_OUT)/default/clocks.txt
	grep -q '^flash-image: timing shipped: not met on seed1: u_jtag.jtck$$' $(PNR_CLOCKS_OUT)/default/clocks.txt
	grep -q '^| 1 | missed | $$glbnet$$u_jtag.jtck 20.50 MHz at 25.00 | ' $(PNR_CLOCKS_OUT)/default/summary.md

check-synth:
	flow/synth.sh
	python3 flow/netlist_same.py $(TOP_OUT)/dso_top.json $(TOP_OUT)/dso_top.json
	flow/pack.sh
	python3 flow/frozen.py check --stage packed $(TOP_OUT)/packed.json

# The frozen check sees a PLL phase change: the three PLLs alone, packed with the frozen pins,
# must match the frozen list in their sites, parameters and attributes, and must not once a fine
# phase step (0.2 ns) is planted in any of them or the receive clock is put back at its
# release 1.0 phase. A listed change that does not start from the listed value fails too.
.PHONY: check-frozen-bad frozen
FROZEN_BAD    := $(BUILD)/frozen-bad
FROZEN_PLLS   := rtl/sys/sys_pll.sv rtl/sys/trig_pll.sv rtl/sys/eth_rx_pll.sv
FROZEN_PLANTS := sys-step trig-step eth-step eth-release-1.0
FROZEN_PLL_ITEMS := --stage packed --types EHXPLLL --items site,parameter,attribute

check-frozen-bad:
	rm -rf $(FROZEN_BAD)
	for copy in good $(FROZEN_PLANTS); do mkdir -p $(FROZEN_BAD)/$$copy && cp $(FROZEN_PLLS) $(FROZEN_BAD)/$$copy/ || exit 1; done
	sed -i 's/\.CLKOS2_FPHASE (4)/.CLKOS2_FPHASE (5)/' $(FROZEN_BAD)/sys-step/sys_pll.sv
	sed -i 's/\.CLKOP_FPHASE (0)/.CLKOP_FPHASE (1)/' $(FROZEN_BAD)/trig-step/trig_pll.sv
	sed -i 's/\.CLKOS_FPHASE (2)/.CLKOS_FPHASE (3)/' $(FROZEN_BAD)/eth-step/eth_rx_pll.sv
	sed -i 's/\.CLKOS_CPHASE (2)/.CLKOS_CPHASE (3)/' $(FROZEN_BAD)/eth-release-1.0/eth_rx_pll.sv
	for copy in $(FROZEN_PLANTS); do \
	  if diff -q $(FROZEN_BAD)/good $(FROZEN_BAD)/$$copy > /dev/null; then echo "FAIL: nothing planted in $$copy"; exit 1; fi; \
	done
	for copy in good $(FROZEN_PLANTS); do \
	  yosys -q -p "read_slang $$(yosys-config --datdir)/ecp5/cells_bb.v $(addprefix $(FROZEN_BAD)/$$copy/,$(notdir $(FROZEN_PLLS))) \
	    tests/cases/frozen/clocks_top.sv --top clocks_top; synth_ecp5 -top clocks_top -json $(FROZEN_BAD)/$$copy/clocks.json" \
	    || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(FROZEN_BAD)/$$copy/clocks.json --lpf constraints/dso.lpf \
	    --lpf-allow-unconstrained --pack-only --write $(FROZEN_BAD)/$$copy/packed.json \
	    --log $(FROZEN_BAD)/$$copy/pack.log --quiet || exit 1; \
	done
	python3 flow/frozen.py check $(FROZEN_PLL_ITEMS) $(FROZEN_BAD)/good/packed.json
	for copy in $(FROZEN_PLANTS); do \
	  if python3 flow/frozen.py check $(FROZEN_PLL_ITEMS) $(FROZEN_BAD)/$$copy/packed.json > $(FROZEN_BAD)/$$copy/frozen.txt; \
	    then echo "FAIL: the check passed $$copy"; exit 1; fi; \
	  cat $(FROZEN_BAD)/$$copy/frozen.txt; \
	done
	grep -q '^frozen: differs: u_sys_pll.pll: parameter CLKOS2_FPHASE 4 at release 1.0, 5 now$$' $(FROZEN_BAD)/sys-step/frozen.txt
	grep -q '^frozen: FAIL, 1 difference from' $(FROZEN_BAD)/sys-step/frozen.txt
	grep -q '^frozen: differs: u_trig_pll.pll: parameter CLKOP_FPHASE 0 at release 1.0, 1 now$$' $(FROZEN_BAD)/trig-step/frozen.txt
	grep -q '^frozen: FAIL, 1 difference from' $(FROZEN_BAD)/trig-step/frozen.txt
	grep -q '^frozen: differs: u_eth_rx_pll.pll: parameter CLKOS_FPHASE 2 at release 1.0, 3 now$$' $(FROZEN_BAD)/eth-step/frozen.txt
	grep -q '^frozen: FAIL, 1 difference from' $(FROZEN_BAD)/eth-step/frozen.txt
	grep -q '^frozen: differs: u_eth_rx_pll.pll: parameter CLKOS_CPHASE 2 at release 1.1, 3 now$$' \
	  $(FROZEN_BAD)/eth-release-1.0/frozen.txt
	grep -q '^frozen: FAIL, 1 difference from' $(FROZEN_BAD)/eth-release-1.0/frozen.txt
	sed 's/^\(1\.1\tu_eth_rx_pll\.pll\tparameter CLKOS_CPHASE\t\)0*11\t/\100000000000000000000000000000001\t/' \
	  flow/frozen_list.txt > $(FROZEN_BAD)/stale-list.txt
	! cmp -s flow/frozen_list.txt $(FROZEN_BAD)/stale-list.txt
	if python3 flow/frozen.py check $(FROZEN_PLL_ITEMS) --list $(FROZEN_BAD)/stale-list.txt $(FROZEN_BAD)/good/packed.json \
	  > $(FROZEN_BAD)/stale-list.log; then echo "FAIL: the check took a change from a value the list does not hold"; exit 1; fi
	cat $(FROZEN_BAD)/stale-list.log
	grep -q 'change of u_eth_rx_pll.pll: parameter CLKOS_CPHASE starts from 1, the list holds 3$$' $(FROZEN_BAD)/stale-list.log

# The interface budgets on a made-up report, PLL settings and PLL input delays, then on
# copies with the SDRAM data enable routed 2 ns longer, with the SDRAM clock a coarse step
# (1.6 ns) later, with the receive clock at its release 1.0 phase (2.0 ns), at the 0.8 ns of
# release 1.1 with no routed delay into CLKI or CLKFB, with 0.8 ns of routing on a receive
# data input, and with no feedback delay in the PLL inputs, which must each fail on the
# margin they break or on the missing figure
.PHONY: check-budgets check-budgets-bad
BUDGET_CASES := tests/cases/budgets
BUDGET_INPUTS := $(BUDGET_CASES)/report.json $(BUDGET_CASES)/routed.json $(BUDGET_CASES)/clocks.json

check-budgets:
	@mkdir -p $(BUILD)/budgets
	python3 flow/budgets.py $(BUDGET_INPUTS) > $(BUILD)/budgets/good.md
	cat $(BUILD)/budgets/good.md
	grep -q '^| SDRAM, out | data output enable within one clock | 1.06 | routed 4.39 ns' $(BUILD)/budgets/good.md
	grep -q '^| RGMII receive | earliest sampling after the window opens | 0.60 | CLKOS 0.4 ns after CLKOP .*0.25 ns routed, feedback 0.65 ns routed.*, sampling 1.45 to 2.55 ns after RXC' \
	  $(BUILD)/budgets/good.md
	grep -q '^| RGMII receive | latest sampling before the window closes | 0.60 |' $(BUILD)/budgets/good.md
	grep -q '^budgets: PASS, 15 margins, smallest 0.60 ns' $(BUILD)/budgets/good.md

check-budgets-bad:
	@mkdir -p $(BUILD)/budgets
	sed 's/"delay": 1.5,/"delay": 3.5,/' $(BUDGET_CASES)/report.json > $(BUILD)/budgets/late-enable.json
	! cmp -s $(BUDGET_CASES)/report.json $(BUILD)/budgets/late-enable.json
	python3 -c "import json, sys; net = json.load(open(sys.argv[1])); \
	  net['modules']['dso_top']['cells']['u_sys_pll.pll']['parameters']['CLKOS2_CPHASE'] = format(5, '032b'); \
	  json.dump(net, open(sys.argv[2], 'w'))" $(BUDGET_CASES)/routed.json $(BUILD)/budgets/late-clock.json
	python3 -c "import json, sys; net = json.load(open(sys.argv[1])); \
	  pll = net['modules']['dso_top']['cells']['u_eth_rx_pll.pll']['parameters']; \
	  pll['CLKOS_CPHASE'], pll['CLKOS_FPHASE'] = format(3, '032b'), format(2, '032b'); \
	  json.dump(net, open(sys.argv[2], 'w'))" $(BUDGET_CASES)/routed.json $(BUILD)/budgets/receive-1.0.json
	python3 -c "import json, sys; net = json.load(open(sys.argv[1])); \
	  pll = net['modules']['dso_top']['cells']['u_eth_rx_pll.pll']['parameters']; \
	  pll['CLKOS_FPHASE'] = format(4, '032b'); \
	  json.dump(net, open(sys.argv[2], 'w'))" $(BUDGET_CASES)/routed.json $(BUILD)/budgets/receive-1.1.json
	python3 -c "import json, sys; clocks = json.load(open(sys.argv[1])); \
	  [pin.update(delay=0.0) for pin in clocks['plls']['u_eth_rx_pll.pll'].values()]; \
	  json.dump(clocks, open(sys.argv[2], 'w'))" $(BUDGET_CASES)/clocks.json $(BUILD)/budgets/unrouted-clocks.json
	python3 -c "import json, sys; clocks = json.load(open(sys.argv[1])); \
	  del clocks['plls']['u_eth_rx_pll.pll']['CLKFB']; \
	  json.dump(clocks, open(sys.argv[2], 'w'))" $(BUDGET_CASES)/clocks.json $(BUILD)/budgets/no-feedback.json
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['critical_paths'].append({'from': '<async>', 'to': 'posedge \$$glbnet\$$clk_eth_rx', 'path': [ \
	    {'delay': 0.8, 'type': 'routing', 'from': {'cell': 'rgmii_rxd[2]\$$tr_io', 'port': 'O'}, \
	     'to': {'cell': 'u_rgmii_io.rxd_reg', 'port': 'M'}}]}); \
	  json.dump(report, open(sys.argv[2], 'w'))" $(BUDGET_CASES)/report.json $(BUILD)/budgets/routed-data.json
	! python3 flow/budgets.py $(BUILD)/budgets/late-enable.json $(BUDGET_CASES)/routed.json $(BUDGET_CASES)/clocks.json \
	  > $(BUILD)/budgets/late-enable.md
	! python3 flow/budgets.py $(BUDGET_CASES)/report.json $(BUILD)/budgets/late-clock.json $(BUDGET_CASES)/clocks.json \
	  > $(BUILD)/budgets/late-clock.md
	! python3 flow/budgets.py $(BUDGET_CASES)/report.json $(BUILD)/budgets/receive-1.0.json $(BUDGET_CASES)/clocks.json \
	  > $(BUILD)/budgets/receive-1.0.md
	! python3 flow/budgets.py $(BUDGET_CASES)/report.json $(BUILD)/budgets/receive-1.1.json $(BUILD)/budgets/unrouted-clocks.json \
	  > $(BUILD)/budgets/receive-1.1.md
	! python3 flow/budgets.py $(BUILD)/budgets/routed-data.json $(BUDGET_CASES)/routed.json $(BUDGET_CASES)/clocks.json \
	  > $(BUILD)/budgets/routed-data.md
	! python3 flow/budgets.py $(BUDGET_CASES)/report.json $(BUDGET_CASES)/routed.json $(BUILD)/budgets/no-feedback.json \
	  > $(BUILD)/budgets/no-feedback.md
	grep '^budgets:' $(BUILD)/budgets/late-enable.md $(BUILD)/budgets/late-clock.md $(BUILD)/budgets/receive-1.0.md \
	  $(BUILD)/budgets/receive-1.1.md $(BUILD)/budgets/routed-data.md $(BUILD)/budgets/no-feedback.md
	grep -q '^budgets: FAIL SDRAM, out: data output enable within one clock -0.94 ns$$' $(BUILD)/budgets/late-enable.md
	[ $$(grep -c '^budgets: FAIL' $(BUILD)/budgets/late-enable.md) -eq 1 ]
	grep -q '^budgets: FAIL SDRAM, in: read setup at the input register -0.32 ns$$' $(BUILD)/budgets/late-clock.md
	grep -q '^budgets: FAIL RGMII receive: latest sampling before the window closes -1.00 ns$$' $(BUILD)/budgets/receive-1.0.md
	[ $$(grep -c '^budgets: FAIL' $(BUILD)/budgets/receive-1.0.md) -eq 1 ]
	grep -q '^budgets: FAIL RGMII receive: latest sampling before the window closes -0.20 ns$$' $(BUILD)/budgets/receive-1.1.md
	[ $$(grep -c '^budgets: FAIL' $(BUILD)/budgets/receive-1.1.md) -eq 1 ]
	grep -q '^budgets: FAIL RGMII receive: earliest sampling after the window opens -0.20 ns$$' $(BUILD)/budgets/routed-data.md
	[ $$(grep -c '^budgets: FAIL' $(BUILD)/budgets/routed-data.md) -eq 1 ]
	grep -q '^budgets: FAIL, no figure for the routed delays into CLKI and CLKFB of u_eth_rx_pll.pll$$' \
	  $(BUILD)/budgets/no-feedback.md

# Release step, after make pnr: the packed design and the committed seed's routed design
frozen:
	flow/pack.sh
	status=0; \
	  python3 flow/frozen.py check --stage packed $(TOP_OUT)/packed.json || status=1; \
	  python3 flow/frozen.py check --stage routed $(BUILD)/pnr/seed$(PNR_COMMITTED_SEED)/routed.json \
	    --report $(BUILD)/pnr/seed$(PNR_COMMITTED_SEED)/report.json || status=1; \
	  exit $$status

ooc-top:
	flow/ooc/top.sh

# The committed seed first, then three others for a release run
PNR_COMMITTED_SEED := $(shell cat flow/seed)
PNR_SEEDS ?= $(PNR_COMMITTED_SEED) $(wordlist 1,3,$(filter-out $(PNR_COMMITTED_SEED),1 2 3 4 5))

pnr:
	SEEDS="$(PNR_SEEDS)" flow/pnr.sh

# Area of every unit beside the requirements' estimate and release 1.0, from the whole-design
# synthesis. It fails when a channel's compare and qualifier unit outgrows 110 % of release 1.0.
area:
	flow/synth.sh
	python3 flow/area.py $(TOP_OUT)/dso_top.json > $(TOP_OUT)/area.md; \
	  status=$$?; cat $(TOP_OUT)/area.md; exit $$status

# The area gate on a made-up netlist whose channel 2 is at 110 %, then on a copy
# padded with one carry cell, which counts as two LUT4 and must fail
.PHONY: check-area-gate check-area-gate-bad
AREA_CASES := tests/cases/area

check-area-gate:
	@mkdir -p $(BUILD)/area-gate
	python3 flow/area.py $(AREA_CASES)/netlist.json --baseline $(AREA_CASES)/baseline.tsv \
	  > $(BUILD)/area-gate/good.md
	grep '^area gate' $(BUILD)/area-gate/good.md
	grep -q '^| 2 | 11 | 10 | 11 | .* | within |$$' $(BUILD)/area-gate/good.md

check-area-gate-bad:
	@mkdir -p $(BUILD)/area-gate
	sed 's/^{"modules": {"dso_top": {"cells": {$$/&\n  "u_trig.g_chan[2].u_chain.u_qualifier.pad": {"type": "CCU2C"},/' \
	  $(AREA_CASES)/netlist.json > $(BUILD)/area-gate/padded.json
	! cmp -s $(AREA_CASES)/netlist.json $(BUILD)/area-gate/padded.json
	if python3 flow/area.py $(BUILD)/area-gate/padded.json --baseline $(AREA_CASES)/baseline.tsv \
	  > $(BUILD)/area-gate/padded.md; then echo "FAIL: the gate passed a padded unit"; exit 1; fi
	grep '^area gate' $(BUILD)/area-gate/padded.md
	grep -q '^area gate: FAIL channel 2: LUT4 13 above 11 (110 % of 10 on release 1.0)$$' $(BUILD)/area-gate/padded.md
	[ $$(grep -c '^area gate: FAIL' $(BUILD)/area-gate/padded.md) -eq 1 ]
