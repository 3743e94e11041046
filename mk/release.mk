# Release run and its report in runs/release-1.3.md; runs/release-1.0.md to runs/release-1.2.md are the records of the earlier releases
RELEASE        ?= 1.3
RELEASE_OUT    := $(BUILD)/release
RELEASE_STEPS  := tools pnr rate-run flash-image coverage netlist-smoke fourstate test frozen area
RELEASE_TOOLS  := git python3 g++ yosys nextpnr-ecp5 ecppack ecpmulti ecpunpack verilator iverilog vvp sby rumur
RELEASE_REPORT ?= runs/release-$(RELEASE).md

# The frozen check reads the committed seed's routed design, so it runs once the others are done
RELEASE_LATE   := frozen
RELEASE_EARLY  := $(filter-out $(RELEASE_LATE),$(RELEASE_STEPS))

.PHONY: release release-tools check-release-report

# Every step runs even when another one failed, and the report decides.
# The steps run side by side, because place and route and the rate run take
# over an hour each; the checks that share the machine with them run niced.
# The place-and-route settings of a trial run are cleared so that the four
# seeds run as committed, with the watch and without PNR_DIAGNOSE.
RELEASE_NICE := rate-run coverage netlist-smoke fourstate test area

# Targets of a step where they differ from its name: the smoke and four-state
# runs come with their planted faults
RELEASE_TARGETS_tools         := release-tools
RELEASE_TARGETS_netlist-smoke := netlist-smoke netlist-smoke-bad
RELEASE_TARGETS_fourstate     := fourstate fourstate-bad

release:
	rm -rf $(RELEASE_OUT)
	@mkdir -p $(RELEASE_OUT)
	git rev-parse --short HEAD > $(RELEASE_OUT)/commit
	git status --porcelain --untracked-files=no > $(RELEASE_OUT)/changes
	date +%s > $(RELEASE_OUT)/start
	# What several steps share is built first, once: the whole-design synthesis, the model
	# library and the top-level bench. A failure here shows in the steps.
	-env -u GOLDEN -u SEQUENCE_OPTION flow/synth.sh > $(RELEASE_OUT)/synth.log 2>&1 & \
	  $(MAKE) --no-print-directory checks-prepare > $(RELEASE_OUT)/prepare.log 2>&1; wait
	$(MAKE) --no-print-directory -j $(words $(RELEASE_EARLY)) $(addprefix release-step-,$(RELEASE_EARLY))
	$(MAKE) --no-print-directory $(addprefix release-step-,$(RELEASE_LATE))
	date +%s > $(RELEASE_OUT)/end
	python3 scripts/release_report.py --release $(RELEASE) $(RELEASE_OUT) $(RELEASE_STEPS) > $(RELEASE_REPORT).new; \
	  status=$$?; mv $(RELEASE_REPORT).new $(RELEASE_REPORT); cat $(RELEASE_REPORT); exit $$status

release-step-%:
	@start=$$(date +%s); \
	  env -u PNR_DIAGNOSE -u PNR_OPTIONS -u PNR_SETTINGS -u PNR_WATCH -u PNR_TIMEOUT -u PNR_ROUTER \
	    -u PNR_PLACER -u PNR_OUT -u NETLIST -u SEEDS -u GOLDEN -u SEQUENCE_OPTION -u FLASH_OPTION -u CHECKS -u MAKEFLAGS \
	    $(if $(filter $*,$(RELEASE_NICE)),nice -n 10) \
	    $(MAKE) --no-print-directory $(or $(RELEASE_TARGETS_$*),$*) \
	    > $(RELEASE_OUT)/$*.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(RELEASE_OUT)/$*.status; \
	  echo "release: $* $$(cat $(RELEASE_OUT)/$*.status)"

# A missing tool fails this step
release-tools:
	@status=0; for tool in $(RELEASE_TOOLS); do \
	  if command -v $$tool > /dev/null; then echo "tool $$tool: found"; \
	  else echo "tool $$tool: missing"; status=1; fi; \
	done; \
	echo "version yosys: $$(yosys -V 2>&1 | head -n 1)"; \
	echo "version nextpnr-ecp5: $$(nextpnr-ecp5 --version 2>&1 | head -n 1)"; \
	echo "version verilator: $$(verilator --version 2>&1 | head -n 1)"; \
	echo "version iverilog: $$(iverilog -V 2>&1 | head -n 1)"; \
	exit $$status

# The report on made-up results where every step passed, then on a copy with a failed CI run, a
# missed release criterion, a changed PLL phase, a compare unit over its area limit, a flash image
# step without figures, a read wait above its bound, a missing target and a step that left no
# status, which must fail
check-release-report:
	rm -rf $(BUILD)/release-report
	@mkdir -p $(BUILD)/release-report
	cp -r tests/cases/release/passed $(BUILD)/release-report/passed
	python3 scripts/release_report.py $(BUILD)/release-report/passed $(RELEASE_STEPS) > $(BUILD)/release-report/passed.md
	grep -q '^# Release 1.3 run' $(BUILD)/release-report/passed.md
	grep -q '^Result: every step passed' $(BUILD)/release-report/passed.md
	grep -q '^| pnr | pass | .*seed 4: every clock met, .*, 0 hold violations, ' $(BUILD)/release-report/passed.md
	grep -q '^| frozen | pass | [0-9,]* s | frozen: PASS, .* packed design .*; frozen: PASS, .* routed design' $(BUILD)/release-report/passed.md
	grep -q '^| area | pass | .*compare and qualifier 3: LUT4 .*area gate: PASS' $(BUILD)/release-report/passed.md
	grep -q '^| rate-run | pass | .*READ_WAIT_MAX 80 clocks against 82' $(BUILD)/release-report/passed.md
	grep -q '^| coverage | pass | .*line coverage 94.0 %' $(BUILD)/release-report/passed.md
	grep -q '^| flash-image | pass | .*shipped clk_sys 138.00 MHz met.*netlist: same netlist.*layout of .* passed.*PASS flash_update_replay' \
	  $(BUILD)/release-report/passed.md
	cp -r tests/cases/release/passed $(BUILD)/release-report/failed
	printf '1 412\n' > $(BUILD)/release-report/failed/test.status
	sed -i 's/^checks: 129 passed, 0 failed$$/checks: 128 passed, 1 failed/; s/^PASS  tb-net_readout (/FAIL  tb-net_readout (/' \
	  $(BUILD)/release-report/failed/test.log
	rm $(BUILD)/release-report/failed/fourstate.status
	printf '2 2820\n' > $(BUILD)/release-report/failed/pnr.status
	sed -i 's/^Release criterion: met: .*/Release criterion: not met: seeds meeting every clock, hold, the crossing check and the budgets: 2, 3; committed seed 1./' \
	  $(BUILD)/release-report/failed/pnr.log
	printf '2 0\n' > $(BUILD)/release-report/failed/netlist-smoke.status
	echo "make: *** No rule to make target 'netlist-smoke'.  Stop." > $(BUILD)/release-report/failed/netlist-smoke.log
	printf '2 90\n' > $(BUILD)/release-report/failed/frozen.status
	sed -i 's/^frozen: PASS, .* routed design .*/frozen: differs: u_sys_pll.pll: parameter CLKOS2_FPHASE 4 at release 1.0, 5 now\nfrozen: FAIL, 1 difference from release 1.0 in the routed design build\/pnr\/seed1\/routed.json/' \
	  $(BUILD)/release-report/failed/frozen.log
	printf '2 420\n' > $(BUILD)/release-report/failed/area.status
	sed -i 's/^area gate: PASS.*/area gate: FAIL channel 2: LUT4 2,100 above 2,090 (110 % of 1,900 on release 1.0)/' \
	  $(BUILD)/release-report/failed/area.log
	: > $(BUILD)/release-report/failed/flash-image.log
	sed -i 's/READ_WAIT_MAX 80$$/READ_WAIT_MAX 83/' $(BUILD)/release-report/failed/rate-run.log
	if python3 scripts/release_report.py $(BUILD)/release-report/failed $(RELEASE_STEPS) \
	  > $(BUILD)/release-report/failed.md; then echo "FAIL: the report passed a failed release"; exit 1; fi
	cat $(BUILD)/release-report/failed.md
	grep -q '^| test | fail | .*checks: 128 passed, 1 failed' $(BUILD)/release-report/failed.md
	grep -q '^| fourstate | could not run |' $(BUILD)/release-report/failed.md
	grep -q '^| netlist-smoke | could not run |' $(BUILD)/release-report/failed.md
	grep -q '^| pnr | fail | .*Release criterion: not met' $(BUILD)/release-report/failed.md
	grep -q '^| frozen | fail | [0-9,]* s | frozen: PASS, .* packed design .*; frozen: FAIL, 1 difference .*; frozen: differs: u_sys_pll.pll: parameter CLKOS2_FPHASE' \
	  $(BUILD)/release-report/failed.md
	grep -q '^| area | fail | .*area gate: FAIL channel 2: LUT4 2,100 above 2,090' $(BUILD)/release-report/failed.md
	grep -q '^| flash-image | no figures |' $(BUILD)/release-report/failed.md
	grep -q '^| rate-run | fail | .*READ_WAIT_MAX 83 above 82' $(BUILD)/release-report/failed.md
	grep -q '^Result: 8 of 10 steps did not pass' $(BUILD)/release-report/failed.md
	@echo "PASS: the release report fails on a failed CI run, a missed release criterion, a changed PLL phase, an area over its limit, a step without figures, a read wait above its bound and on steps that could not run"
