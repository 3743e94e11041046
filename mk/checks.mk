# The audit that scripts/run_checks makes before the checks run side by side:
# no file may be left for two checks to build. Its own fixture passes with
# checks that build files of their own and fails with two checks sharing one.
SHARED_FIXTURE := tests/cases/shared_targets

.PHONY: check-shared-targets check-shared-targets-bad
check-shared-targets:
	scripts/shared_targets -C $(SHARED_FIXTURE) c d | tee $(BUILD)/shared-targets-good.txt
	grep -q '^PASS 2 checks, 2 files still to build' $(BUILD)/shared-targets-good.txt

check-shared-targets-bad:
	scripts/shared_targets -C $(SHARED_FIXTURE) a b c d > $(BUILD)/shared-targets-bad.txt; \
	  status=$$?; cat $(BUILD)/shared-targets-bad.txt; [ $$status -eq 1 ] && \
	  grep -q '^FAIL shared target, built by more than one check: out/common: a b$$' $(BUILD)/shared-targets-bad.txt && \
	  ! grep -q '^PASS' $(BUILD)/shared-targets-bad.txt
