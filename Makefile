# Top-level make for the acquisition image. Every area has its own fragment in mk/.
BUILD ?= build
export BUILD

.PHONY: all test release
all: test

include $(sort $(wildcard mk/*.mk))

# Tools that several checks share, built once before the checks run side by side
.PHONY: checks-prepare
checks-prepare: cmodel gen tb-build tb-jtag-build $(BUILD)/top/ports.json $(COV_FIXTURE_OUT)/full.dat $(PATHS_OUT)/report.json

# CI runs this target (see README)
test:
	scripts/run_checks $(CHECKS)
