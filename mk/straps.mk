# Build straps: two netlists of one tree differ only in the kind of the strap flip-flops.
# The fixtures are hand-written: golden differs from shipped in one strap, bad also in a LUT.
STRAP_CASES := tests/cases/netlist_same

.PHONY: check-netlist-same check-netlist-same-bad

check-netlist-same:
	python3 flow/netlist_same.py $(STRAP_CASES)/shipped.json $(STRAP_CASES)/golden.json

check-netlist-same-bad:
	@mkdir -p $(BUILD)/netlist-same
	! python3 flow/netlist_same.py $(STRAP_CASES)/shipped.json $(STRAP_CASES)/bad.json > $(BUILD)/netlist-same/bad.txt
	cat $(BUILD)/netlist-same/bad.txt
	grep -q '^netlist_same: cell u_global.read_LUT4_Z differs in parameters INIT' $(BUILD)/netlist-same/bad.txt
