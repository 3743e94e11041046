# Release run and its report in runs/release-1.0.md
RELEASE_OUT    := $(BUILD)/release
RELEASE_STEPS  := tools pnr rate-run flash-image coverage netlist-smoke fourstate test area
RELEASE_TOOLS  := git python3 g++ yosys nextpnr-ecp5 ecppack ecpmulti ecpunpack verilator iverilog vvp sby rumur
RELEASE_REPORT ?= runs/release-1.0.md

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
	-env -u GOLDEN flow/synth.sh > $(RELEASE_OUT)/synth.log 2>&1 & \
	  $(MAKE) --no-print-directory checks-prepare > $(RELEASE_OUT)/prepare.log 2>&1; wait
	$(MAKE) --no-print-directory -j $(words $(RELEASE_STEPS)) $(addprefix release-step-,$(RELEASE_STEPS))
	date +%s > $(RELEASE_OUT)/end
	python3 scripts/release_report.py $(RELEASE_OUT) $(RELEASE_STEPS) > $(RELEASE_REPORT).new; \
	  status=$$?; mv $(RELEASE_REPORT).new $(RELEASE_REPORT); cat $(RELEASE_REPORT); exit $$status

release-step-%:
	@start=$$(date +%s); \
	  env -u PNR_DIAGNOSE -u PNR_OPTIONS -u PNR_SETTINGS -u PNR_WATCH -u PNR_TIMEOUT -u PNR_ROUTER \
	    -u PNR_PLACER -u PNR_OUT -u NETLIST -u SEEDS -u GOLDEN -u CHECKS -u MAKEFLAGS \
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

# The report on made-up results where every step passed, then on a copy with
# a failed CI run, a missed release criterion, a missing target and a step that left no status, which must fail
check-release-report:
	rm -rf $(BUILD)/release-report
	@mkdir -p $(BUILD)/release-report
	cp -r tests/cases/release/passed $(BUILD)/release-report/passed
	python3 scripts/release_report.py $(BUILD)/release-report/passed $(RELEASE_STEPS) > $(BUILD)/release-report/passed.md
	grep -q '^Result: every step passed' $(BUILD)/release-report/passed.md
	cp -r tests/cases/release/passed $(BUILD)/release-report/failed
	printf '1 412\n' > $(BUILD)/release-report/failed/test.status
	sed -i 's/^checks: 129 passed, 0 failed$$/checks: 128 passed, 1 failed/; s/^PASS  tb-net_readout (/FAIL  tb-net_readout (/' \
	  $(BUILD)/release-report/failed/test.log
	rm $(BUILD)/release-report/failed/fourstate.status
	printf '2 2820\n' > $(BUILD)/release-report/failed/pnr.status
	sed -i 's/^Release criterion: met: .*/Release criterion: not met: seeds meeting every clock and the crossing check: 2, 3; committed seed 1./' \
	  $(BUILD)/release-report/failed/pnr.log
	printf '2 0\n' > $(BUILD)/release-report/failed/netlist-smoke.status
	echo "make: *** No rule to make target 'netlist-smoke'.  Stop." > $(BUILD)/release-report/failed/netlist-smoke.log
	if python3 scripts/release_report.py $(BUILD)/release-report/failed $(RELEASE_STEPS) \
	  > $(BUILD)/release-report/failed.md; then echo "FAIL: the report passed a failed release"; exit 1; fi
	cat $(BUILD)/release-report/failed.md
	grep -q '^| test | fail | .*checks: 128 passed, 1 failed' $(BUILD)/release-report/failed.md
	grep -q '^| fourstate | could not run |' $(BUILD)/release-report/failed.md
	grep -q '^| netlist-smoke | could not run |' $(BUILD)/release-report/failed.md
	grep -q '^| pnr | fail | .*Release criterion: not met' $(BUILD)/release-report/failed.md
	grep -q '^Result: 4 of 9 steps did not pass' $(BUILD)/release-report/failed.md
	@echo "PASS: the release report fails on a failed CI run, a missed release criterion and on steps that could not run"
