#!/usr/bin/env python3
"""Interface timing budgets of one routed seed, from nextpnr's report and the PLL settings of the routed netlist.

Usage: budgets.py REPORT ROUTED CLOCKS > budgets.md

The part, board and I/O cell figures are those of the clocks chapter, section
interface timing. The routed figures are nextpnr's worst path between a pin
and a register of each clock (unclocked start or end point) and the routed
delays into the PLL inputs (CLOCKS, from flow/clock_dump.py), and the clock
phases come from the PLL parameters. Exits 1 when a margin is negative or a
figure that a margin needs is missing.
"""

import json
import sys

# I/O cells of speed grade 8 (Project Trellis), ns
OREG_CLOCK_TO_OUT = 1.018
ODDR_CLOCK_TO_OUT = (0.739, 0.743)
IREG_SETUP, IREG_HOLD = 0.317, 0.258
IDDRX1F_APERTURE = 0.50
LVCMOS33_OUT = (1.819, 2.193)
LVCMOS33_ENABLE = (2.113, 2.542)
LVCMOS33_IN = (0.921, 0.970)
LVCMOS25_OUT = (1.736, 1.766)
LVCMOS25_IN = (0.826, 0.876)

# Assumed part, board and clock-tree figures
TREE_SKEW = 0.3
CLOCK_TREE = (1.5, 2.5)
SDRAM_BOARD = 0.4
SDRAM_TIS, SDRAM_TIH, SDRAM_TAC, SDRAM_TOH = 1.5, 0.8, 5.4, 2.7
RGMII_OPEN, RGMII_VALID, RGMII_NEED = 0.6, 2.8, 1.0
RGMII_BOARD = 0.1
SYNC_SETUP_HOLD, SYNC_HALF_BIT, DELAY_TAP = 0.2, 1.0, 0.025
SERIAL_BOARD, ADC_SDIO_DELAY, ADC_SETUP_HOLD = 0.4, 10.0, 5.0
USRMCLK_DELAY, FLASH_OUTPUT, FLASH_HOLD = 3.0, 8.0, 3.0

# clk_sys, clk_sys_90, clk_sdram and clk_eth_rx are all 125 MHz
SYS_PERIOD, CTRL_HALF_SCLK, JTAG_HALF_PERIOD = 8.0, 40.0, 20.0


def number(value):
    # nextpnr writes integer parameters as 32-bit binary strings
    return int(value, 2) if len(value) == 32 and set(value) <= {"0", "1"} else int(value)


def phase(cell, output, period):
    # Delay of a PLL output after CLKOP, which the feedback aligns with the input. The VCO
    # runs DIV times faster than the output, and a fine step is an eighth of its period.
    p = {k: number(v) for k, v in cell["parameters"].items() if k.endswith(("CPHASE", "FPHASE", "DIV"))}
    if p[f"{output}_DIV"] != p["CLKOP_DIV"]:
        raise SystemExit(f"budgets: FAIL, {output} divides the VCO by {p[output + '_DIV']} and CLKOP by "
                         f"{p['CLKOP_DIV']}, so its phase is not an offset of CLKOP")
    vco_period = period / p[f"{output}_DIV"]
    steps = 8 * (p[f"{output}_CPHASE"] - p["CLKOP_CPHASE"]) + p[f"{output}_FPHASE"] - p["CLKOP_FPHASE"]
    return steps * vco_period / 8


def plls(routed):
    module = next(iter(json.load(open(routed))["modules"].values()))
    return {name: cell for name, cell in module["cells"].items() if cell["type"] == "EHXPLLL"}


def pin_paths(report):
    # Worst path of each clock to and from a pin: {(clock, "out" or "in"): (delay, start, end)}
    found = {}
    for path in json.load(open(report)).get("critical_paths", []):
        steps = path.get("path", [])
        if not steps:
            continue
        delay = sum(step.get("delay", 0.0) for step in steps)
        ends = (steps[0]["from"]["cell"], steps[-1]["to"]["cell"] + "." + steps[-1]["to"]["port"])
        if path["to"] == "<async>" and path["from"] != "<async>":
            found[(path["from"], "out")] = (delay, *ends)
        elif path["from"] == "<async>" and path["to"] != "<async>":
            found[(path["to"], "in")] = (delay, *ends)
    return found


def lookup(paths, clock, direction, edge="posedge"):
    for (name, way), value in paths.items():
        if way == direction and name.startswith(edge) and name.endswith(clock):
            return value
    return None


def main():
    report, routed, clocks = sys.argv[1:4]
    rows, missing = [], []
    pll = plls(routed)
    pll_inputs = json.load(open(clocks))["plls"]
    paths = pin_paths(report)

    def add(interface, figure, margin, source):
        rows.append((interface, figure, margin, source))

    # SYNC leaves its I/O cell register, so no routed delay enters
    add("SYNC, out", "either side of the ADC's sample edge, less one tap",
        SYNC_HALF_BIT - SYNC_SETUP_HOLD - DELAY_TAP, "I/O cell register and DELAYF")

    # SDRAM: commands and read data in I/O cell registers, the clock from an ODDRX1F on clk_sdram
    sys_pll = pll.get("u_sys_pll.pll")
    if sys_pll is None:
        missing.append("the system PLL u_sys_pll.pll")
    else:
        sdram = phase(sys_pll, "CLKOS2", SYS_PERIOD)
        source = f"clk_sdram {sdram:.1f} ns after clk_sys (PLL)"
        clock_early = sdram - TREE_SKEW + ODDR_CLOCK_TO_OUT[0] + LVCMOS33_OUT[0]
        clock_late = sdram + TREE_SKEW + ODDR_CLOCK_TO_OUT[1] + LVCMOS33_OUT[1] + SDRAM_BOARD
        add("SDRAM, out", "setup over tIS",
            clock_early - (OREG_CLOCK_TO_OUT + LVCMOS33_OUT[1] + SDRAM_BOARD) - SDRAM_TIS, source)
        add("SDRAM, out", "hold over tIH",
            SYS_PERIOD + OREG_CLOCK_TO_OUT + LVCMOS33_OUT[0] - clock_late - SDRAM_TIH, source)
        arrival = sdram + ODDR_CLOCK_TO_OUT[1] + LVCMOS33_OUT[1] + SDRAM_BOARD + SDRAM_TAC + SDRAM_BOARD \
            + LVCMOS33_IN[1]
        leaving = sdram + ODDR_CLOCK_TO_OUT[0] + LVCMOS33_OUT[0] + SYS_PERIOD + SDRAM_TOH + LVCMOS33_IN[0]
        add("SDRAM, in", "read setup at the input register",
            2 * SYS_PERIOD - TREE_SKEW - arrival - IREG_SETUP, source)
        add("SDRAM, in", "read hold at the input register",
            leaving - (2 * SYS_PERIOD + TREE_SKEW) - IREG_HOLD, source)

        rgmii_tx = phase(sys_pll, "CLKOS", SYS_PERIOD)
        source = f"clk_sys_90 {rgmii_tx:.1f} ns after clk_sys (PLL)"
        add("RGMII transmit", "setup at the PHY over 1.0 ns",
            rgmii_tx - TREE_SKEW - RGMII_BOARD - RGMII_NEED, source)
        add("RGMII transmit", "hold at the PHY over 1.0 ns",
            SYS_PERIOD / 2 - rgmii_tx - TREE_SKEW - RGMII_BOARD - RGMII_NEED, source)

    enable = lookup(paths, "clk_sys", "out")
    if enable is None:
        missing.append("the worst clk_sys path to a pin")
    else:
        add("SDRAM, out", "data output enable within one clock",
            SYS_PERIOD - enable[0] - LVCMOS33_ENABLE[1], f"routed {enable[0]:.2f} ns, {enable[1]} to {enable[2]}")

    eth_pll = pll.get("u_eth_rx_pll.pll")
    eth_inputs = pll_inputs.get("u_eth_rx_pll.pll", {})
    if eth_pll is None:
        missing.append("the receive PLL u_eth_rx_pll.pll")
    elif "CLKI" not in eth_inputs or "CLKFB" not in eth_inputs:
        missing.append("the routed delays into CLKI and CLKFB of u_eth_rx_pll.pll")
    else:
        # The PLL aligns CLKFB with CLKI at its own inputs. RXC reaches CLKI through its
        # buffer and route, CLKOP leads CLKFB by the feedback route, and clk_eth_rx reaches
        # the IDDRX1F the CLKOS phase plus the global tree after CLKOP. The data reach it
        # after their own input delay.
        rgmii_rx = phase(eth_pll, "CLKOS", SYS_PERIOD)
        reference, feedback = eth_inputs["CLKI"]["delay"], eth_inputs["CLKFB"]["delay"]
        clock_in = (LVCMOS25_IN[0] + reference - feedback, LVCMOS25_IN[1] + reference - feedback)
        data_in = LVCMOS25_IN
        source = f"CLKOS {rgmii_rx:.1f} ns after CLKOP (PLL), RXC to CLKI {LVCMOS25_IN[0]:.2f} to " \
                 f"{LVCMOS25_IN[1]:.2f} ns buffer and {reference:.2f} ns routed, feedback {feedback:.2f} ns routed, " \
                 f"tree {CLOCK_TREE[0]} to {CLOCK_TREE[1]} ns (assumed)"
        routed_in = lookup(paths, "clk_eth_rx", "in")
        if routed_in is None:
            source += f", data input buffer {data_in[0]:.2f} to {data_in[1]:.2f} ns"
        else:
            data_in = (data_in[0] + routed_in[0], data_in[1] + routed_in[0])
            source += f", data {data_in[0]:.2f} to {data_in[1]:.2f} ns with {routed_in[0]:.2f} ns routed " \
                      f"({routed_in[1]} to {routed_in[2]})"
        earliest = clock_in[0] + rgmii_rx + CLOCK_TREE[0] - data_in[1]
        latest = clock_in[1] + rgmii_rx + CLOCK_TREE[1] - data_in[0]
        source += f", sampling {earliest:.2f} to {latest:.2f} ns after RXC"
        add("RGMII receive", "earliest sampling after the window opens",
            earliest - (RGMII_OPEN + IDDRX1F_APERTURE / 2), source)
        add("RGMII receive", "latest sampling before the window closes",
            RGMII_OPEN + RGMII_VALID - IDDRX1F_APERTURE / 2 - latest, source)

    out = lookup(paths, "clk_ctrl", "out") or lookup(paths, "osc_clk$TRELLIS_IO_IN", "out")
    into = lookup(paths, "clk_ctrl", "in") or lookup(paths, "osc_clk$TRELLIS_IO_IN", "in")
    if out is None or into is None:
        missing.append("the worst control-clock paths to and from a pin")
    else:
        source = f"routed {out[0]:.2f} ns out ({out[1]} to {out[2]}), {into[0]:.2f} ns in ({into[1]} to {into[2]})"
        add("ADC serial port", "read, after the ADC's 10 ns",
            CTRL_HALF_SCLK - out[0] - LVCMOS25_OUT[1] - ADC_SDIO_DELAY - SERIAL_BOARD - LVCMOS25_IN[1] - into[0],
            source)
        add("ADC serial port", "write, over 5 ns setup and hold",
            CTRL_HALF_SCLK - out[0] - SERIAL_BOARD - ADC_SETUP_HOLD, source)
        sclk_late = out[0] + USRMCLK_DELAY
        add("SPI flash", "read, after the flash's 8 ns",
            CTRL_HALF_SCLK - sclk_late - FLASH_OUTPUT - SERIAL_BOARD - LVCMOS33_IN[1] - IREG_SETUP, source)
        add("SPI flash", "write hold over 3 ns",
            CTRL_HALF_SCLK + OREG_CLOCK_TO_OUT + LVCMOS33_OUT[0] - sclk_late - SERIAL_BOARD - FLASH_HOLD, source)

    jtag = [(edge, way, lookup(paths, "u_jtag.jtck", way, edge))
            for edge in ("posedge", "negedge") for way in ("out", "in")]
    found = [(edge, way, value) for edge, way, value in jtag if value is not None]
    if not found:
        missing.append("the JTAG port paths")
    else:
        edge, way, worst = max(found, key=lambda item: item[2][0])
        add("JTAG", "half TCK period at 25 MHz less the routed port path",
            JTAG_HALF_PERIOD - worst[0], f"routed {worst[0]:.2f} ns, {worst[1]} to {worst[2]} ({edge}, {way})")

    print("| Interface | Margin of | Margin (ns) | From |\n|---|---|---|---|")
    for interface, figure, margin, source in rows:
        print(f"| {interface} | {figure} | {margin:.2f} | {source} |")
    print()
    for item in missing:
        print(f"budgets: FAIL, no figure for {item}")
    negative = [row for row in rows if row[2] < 0]
    for interface, figure, margin, _ in negative:
        print(f"budgets: FAIL {interface}: {figure} {margin:.2f} ns")
    if missing or negative:
        return 1
    worst = min(rows, key=lambda row: row[2])
    print(f"budgets: PASS, {len(rows)} margins, smallest {worst[2]:.2f} ns ({worst[0]}, {worst[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
