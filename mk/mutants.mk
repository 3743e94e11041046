# Planted faults: every live row of tests/mutants.tsv must make one of its checks fail
MUTANTS_JOBS    ?= 6
MUTANTS_TIMEOUT ?= 300

.PHONY: check-mutants
check-mutants:
	python3 scripts/mutants/check.py --table tests/mutants.tsv --out $(BUILD)/mutants \
	  --jobs $(MUTANTS_JOBS) --timeout $(MUTANTS_TIMEOUT)
