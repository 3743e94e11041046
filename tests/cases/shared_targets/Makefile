# Fixture of the shared-target audit: check-a and check-b both need out/common
# (bad); check-c and check-d build files of their own (good).
OUT ?= out
.PHONY: check-a check-b check-c check-d
$(OUT)/common $(OUT)/c $(OUT)/d:
	mkdir -p $(OUT) && touch $@
check-a: $(OUT)/common
check-b: $(OUT)/common
check-c: $(OUT)/c
check-d: $(OUT)/d
