# Ethernet unit: lint, mapping, bring-up testbench with its planted fault, four-state run, out-of-context timing

ETH_OUT    := $(BUILD)/eth
ETH_PARSER ?= rtl/eth/eth_parser.sv
ETH_TX     ?= rtl/eth/eth_tx.sv
ETH_REGS   ?= rtl/eth/eth_regs.sv
ETH_RTL    := rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/pkg/sys_pkg.sv rtl/lib/reset_bridge.sv \
              rtl/lib/sync_bit.sv rtl/eth/eth_crc32.sv rtl/eth/eth_rx.sv \
              rtl/eth/eth_rx_fifo.sv $(ETH_PARSER) $(ETH_TX) $(ETH_REGS) rtl/eth/eth_unit.sv
ETH_SEEDS  ?= 1 2

.PHONY: check-lint-eth check-synth-eth check-unit-eth check-unit-eth-fault check-unit-eth-faults check-four-state-eth ooc-eth

check-lint-eth:
	verilator --lint-only -Wall $(wildcard rtl/*/*.vlt flow/lint/*.vlt) $(ETH_RTL) --top-module eth_unit

# The receive FIFO is exactly two block RAMs, and nothing else uses one
check-synth-eth:
	@mkdir -p $(ETH_OUT)/ooc
	yosys -q -l $(ETH_OUT)/ooc/synth.log -p "read_slang $$(yosys-config --datdir)/ecp5/cells_bb.v $(ETH_RTL) \
	  --top eth_unit; synth_ecp5 -nowidelut -top eth_unit -json $(ETH_OUT)/ooc/eth_unit.json; \
	  tee -q -o $(ETH_OUT)/ooc/stat.txt stat"
	grep -Eq '^ +2 +DP16KD$$' $(ETH_OUT)/ooc/stat.txt
	! grep -Eq 'MULT18X18D|ALU54B|PDPW16KD' $(ETH_OUT)/ooc/stat.txt
	! grep -E '^(Latch inferred|Warning: found logic loop)' $(ETH_OUT)/ooc/synth.log

# The parser, transmitter and registers are built from ETH_PARSER, ETH_TX and ETH_REGS, so a broken
# copy can be passed in
check-unit-eth:
	rm -rf $(ETH_OUT)/unit/obj
	@mkdir -p $(ETH_OUT)/unit
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_eth \
	  -Mdir $(ETH_OUT)/unit/obj -o tb_eth $(ETH_RTL) tb/unit/eth/tb_eth.sv > $(ETH_OUT)/unit/build.log 2>&1 \
	  || { tail -20 $(ETH_OUT)/unit/build.log; exit 1; }
	timeout 300 $(ETH_OUT)/unit/obj/tb_eth > $(ETH_OUT)/unit/tb_eth.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(ETH_OUT)/unit/tb_eth.log; exit $$status
	grep -q '^PASS tb_eth' $(ETH_OUT)/unit/tb_eth.log

# An echo reply whose checksum keeps the request's value must fail the testbench
check-unit-eth-fault:
	@mkdir -p $(ETH_OUT)/fault
	sed 's/16.h0800 + 16.(checksum_wraps)/16'"'"'h0000 + 16'"'"'(checksum_wraps)/' rtl/eth/eth_parser.sv > $(ETH_OUT)/fault/eth_parser.sv
	! cmp -s rtl/eth/eth_parser.sv $(ETH_OUT)/fault/eth_parser.sv
	! $(MAKE) --no-print-directory check-unit-eth ETH_PARSER=$(ETH_OUT)/fault/eth_parser.sv \
	  ETH_OUT=$(ETH_OUT)/fault
	grep -q '^FAIL echo reply type' $(ETH_OUT)/fault/unit/tb_eth.log

# Three more planted faults: a network clear that ignores a system reset alone, a parser that never
# clears its echo sending flag, and a transmitter that picks an echo reply along with a reply
ETH_FAULTS := $(ETH_OUT)/faults

check-unit-eth-faults:
	@mkdir -p $(ETH_FAULTS)
	sed 's/assign ctrl_clear = rst_ctrl || sys_in_reset;/assign ctrl_clear = rst_ctrl;/' rtl/eth/eth_regs.sv \
	  > $(ETH_FAULTS)/eth_regs.sv
	! cmp -s rtl/eth/eth_regs.sv $(ETH_FAULTS)/eth_regs.sv
	! $(MAKE) --no-print-directory check-unit-eth ETH_REGS=$(ETH_FAULTS)/eth_regs.sv ETH_OUT=$(ETH_FAULTS)/sys_clear
	grep -q '^FAIL MAC_ADDR_HIGH after a system reset' $(ETH_FAULTS)/sys_clear/unit/tb_eth.log
	sed '/if (last_byte) begin/,/end/s/echo_sending <= 1.b0;/echo_sending <= echo_sending;/' rtl/eth/eth_parser.sv \
	  > $(ETH_FAULTS)/eth_parser.sv
	! cmp -s rtl/eth/eth_parser.sv $(ETH_FAULTS)/eth_parser.sv
	! $(MAKE) --no-print-directory check-unit-eth ETH_PARSER=$(ETH_FAULTS)/eth_parser.sv ETH_OUT=$(ETH_FAULTS)/echo_sending
	grep -q '^FAIL parser offers echo data outside an echo reply' $(ETH_FAULTS)/echo_sending/unit/tb_eth.log
	sed 's/pick_echo  <= !reply_valid && !arp_valid && echo_valid;/pick_echo  <= !arp_valid \&\& echo_valid;/' \
	  rtl/eth/eth_tx.sv > $(ETH_FAULTS)/eth_tx.sv
	! cmp -s rtl/eth/eth_tx.sv $(ETH_FAULTS)/eth_tx.sv
	! $(MAKE) --no-print-directory check-unit-eth ETH_TX=$(ETH_FAULTS)/eth_tx.sv ETH_OUT=$(ETH_FAULTS)/stream_echo
	grep -q '^FAIL transmitter holds stream flags 110 in a frame of kind 0' $(ETH_FAULTS)/stream_echo/unit/tb_eth.log

# Faults for the streams read with gaps and the identification wrap: a transmitter that takes
# echo bytes without their valid, a command stream valid without a byte, and an identification
# that stops at 0xFFFF
ETH_GAPS := $(ETH_OUT)/gaps

.PHONY: check-unit-eth-gaps-bad

check-unit-eth-gaps-bad:
	@mkdir -p $(ETH_GAPS)
	sed 's/|| (stream_echo \&\& echo_data_valid)/|| stream_echo/' rtl/eth/eth_tx.sv > $(ETH_GAPS)/echo_tx.sv
	! cmp -s rtl/eth/eth_tx.sv $(ETH_GAPS)/echo_tx.sv
	! $(MAKE) --no-print-directory check-unit-eth ETH_TX=$(ETH_GAPS)/echo_tx.sv ETH_OUT=$(ETH_GAPS)/echo
	grep -q '^FAIL echo reply with gaps' $(ETH_GAPS)/echo/unit/tb_eth.log
	sed 's/assign cmd_valid       = cmd_sending && rd_avail;/assign cmd_valid       = cmd_sending;/' \
	  rtl/eth/eth_parser.sv > $(ETH_GAPS)/command_parser.sv
	! cmp -s rtl/eth/eth_parser.sv $(ETH_GAPS)/command_parser.sv
	! $(MAKE) --no-print-directory check-unit-eth ETH_PARSER=$(ETH_GAPS)/command_parser.sv ETH_OUT=$(ETH_GAPS)/command
	grep -q '^FAIL command with gaps' $(ETH_GAPS)/command/unit/tb_eth.log
	sed "s/assign next_identification = identification + 1'b1;/assign next_identification = identification + 16'(identification != 16'hFFFF);/" \
	  rtl/eth/eth_tx.sv > $(ETH_GAPS)/wrap_tx.sv
	! cmp -s rtl/eth/eth_tx.sv $(ETH_GAPS)/wrap_tx.sv
	! $(MAKE) --no-print-directory check-unit-eth ETH_TX=$(ETH_GAPS)/wrap_tx.sv ETH_OUT=$(ETH_GAPS)/wrap
	grep -q '^FAIL identification across the wrap: ping 2 carries ffff, expected 0000' $(ETH_GAPS)/wrap/unit/tb_eth.log

check-four-state-eth:
	@mkdir -p $(ETH_OUT)/four_state
	iverilog -g2012 -o $(ETH_OUT)/four_state/tb.vvp -s tb_eth_four_state $(ETH_RTL) tb/unit/eth/tb_eth_four_state.sv \
	  > $(ETH_OUT)/four_state/build.log 2>&1 || { grep -v 'sorry: constant selects' $(ETH_OUT)/four_state/build.log; exit 1; }
	timeout 300 vvp -n $(ETH_OUT)/four_state/tb.vvp > $(ETH_OUT)/four_state/tb.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(ETH_OUT)/four_state/tb.log; exit $$status
	grep -q '^PASS tb_eth_four_state' $(ETH_OUT)/four_state/tb.log

# System and receive clocks a third above 125 MHz, control a third above 50 MHz. The
# static placer never separates the two FIFO block RAMs here (RAM overlap stays at
# 50 %), so this unit is placed with HeAP.
ooc-eth: check-synth-eth
	python3 flow/carry_chains.py $(ETH_OUT)/ooc/eth_unit.json $(ETH_OUT)/ooc/eth_unit_carry.json
	printf '%s\n' '# Written by mk/eth.mk' 'ctx.addClock("clk_sys", 165)' 'ctx.addClock("clk_eth_rx", 165)' \
	  'ctx.addClock("clk_ctrl", 66.7)' > $(ETH_OUT)/ooc/clocks.py
	for seed in $(ETH_SEEDS); do \
	  timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	    --json $(ETH_OUT)/ooc/eth_unit_carry.json --pre-pack $(ETH_OUT)/ooc/clocks.py --placer heap --seed $$seed \
	    --timing-allow-fail --report $(ETH_OUT)/ooc/seed$$seed.report.json -l $(ETH_OUT)/ooc/seed$$seed.log \
	    > /dev/null 2>&1 || exit 1; \
	  echo "seed $$seed:"; \
	  grep -E 'Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:' $(ETH_OUT)/ooc/seed$$seed.log \
	    | tail -n 6 | sed 's/^[A-Za-z]*: */    /'; \
	done
