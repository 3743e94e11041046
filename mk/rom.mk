# The ROM register check of the whole-design synthesis on its fixture: the range as an
# OR of equalities passes, and the range as a mask indexed by a register must fail
ROM_OUT  := $(BUILD)/rom-registers
ROM_CASE := tests/cases/rom_registers/range_flag.sv

.PHONY: check-rom-registers check-rom-registers-bad

check-rom-registers:
	@mkdir -p $(ROM_OUT)
	yosys -q -l $(ROM_OUT)/good.log -p "read_slang $(ROM_CASE) --top range_flag; synth_ecp5 -top range_flag"
	flow/rom_registers.sh $(ROM_OUT)/good.log

check-rom-registers-bad:
	@mkdir -p $(ROM_OUT)
	yosys -q -l $(ROM_OUT)/bad.log -p "read_slang $(ROM_CASE) --top range_flag_mask; synth_ecp5 -top range_flag_mask"
	! flow/rom_registers.sh $(ROM_OUT)/bad.log > $(ROM_OUT)/bad.txt
	cat $(ROM_OUT)/bad.txt
	grep -q '^rom_registers: 1 ROM read ports of constant tables took in an address register' $(ROM_OUT)/bad.txt
