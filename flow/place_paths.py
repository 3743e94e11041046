#!/usr/bin/env python3
"""Estimate the worst register paths of a clock from a placement dump, before routing."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Delay model in ns for speed grade 8, coarse. A net costs a fixed part and a
# part per tile of Manhattan distance; the figures were set so that the
# estimate of a placed design comes near nextpnr's own figure after placement.
NET_BASE = 0.35
NET_PER_TILE = 0.05
LUT = 0.25
CARRY_IN_TO_SUM = 0.35
CARRY_STEP = 0.05
CLOCK_TO_Q = 0.55
EBR_CLOCK_TO_Q = 2.5
SETUP = 0.10
EBR_SETUP = 0.30

COMB_OUT = {"F", "OFX", "FCO"}


def ebr_side(port):
    # Port A or B of a block RAM, from the pin name
    match = re.match(r"^(DO|DI|AD|CE|OCE|WE|CS|RST|CLK)([AB])", port)
    return match[2] if match else None


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_trig" and len(parts) > 2:
        return ".".join(parts[:3]) if parts[1].startswith("g_") else ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("--clock", action="append", required=True, help="clock net and period, name:ns")
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()

    placed = json.load(open(args.placement))
    nets = json.load(open(args.placement.replace(".json", "") + "_nets.json"))

    # Driver of every cell input, and the clock of every register
    driven_by = {}
    clock_of = {}
    for name, (driver, users) in nets.items():
        for cell, port in users:
            if driver[0] is not None:
                driven_by[(cell, port)] = tuple(driver)
            kind = placed.get(cell, [0, 0, ""])[2]
            if port == "CLK" and kind == "TRELLIS_FF":
                clock_of[cell] = name
            elif port in ("CLKA", "CLKB") and kind == "DP16KD":
                clock_of[(cell, port[-1])] = name

    def position(cell):
        entry = placed.get(cell)
        return (entry[0], entry[1]) if entry else None

    def net_delay(driver, user):
        if driver[1] == "FCO" and user[1] == "FCI":
            return 0.0
        a, b = position(driver[0]), position(user[0])
        if a is None or b is None:
            return NET_BASE
        return NET_BASE + NET_PER_TILE * (abs(a[0] - b[0]) + abs(a[1] - b[1]))

    def cell_delay(port_in, port_out):
        if port_in == "FCI":
            return CARRY_STEP if port_out == "FCO" else CARRY_IN_TO_SUM
        return LUT

    inputs_of = defaultdict(list)
    for (cell, port) in driven_by:
        inputs_of[cell].append(port)

    sys.setrecursionlimit(1000000)
    for spec in args.clock:
        clock, period = spec.rsplit(":", 1)
        period = float(period)
        arrival = {}
        came_from = {}

        # Memoized arrival at a cell output, from the starts of this clock
        def output_arrival(cell, port):
            key = (cell, port)
            if key in arrival:
                return arrival[key]
            kind = placed.get(cell, [0, 0, ""])[2]
            arrival[key] = None
            if kind == "TRELLIS_FF":
                value = CLOCK_TO_Q if port == "Q" and clock_of.get(cell) == clock else None
                came_from[key] = None
            elif kind == "DP16KD":
                value = EBR_CLOCK_TO_Q if clock_of.get((cell, ebr_side(port))) == clock else None
                came_from[key] = None
            elif kind == "TRELLIS_COMB" and port in COMB_OUT:
                value, best = None, None
                for port_in in inputs_of[cell]:
                    if port_in in ("CLK", "WCK") or (port == "FCO" and port_in in ("F",)):
                        continue
                    driver = driven_by.get((cell, port_in))
                    if driver is None:
                        continue
                    before = output_arrival(*driver)
                    if before is None:
                        continue
                    total = before + net_delay(driver, (cell, port_in)) + cell_delay(port_in, port)
                    if value is None or total > value:
                        value, best = total, (driver, port_in)
                came_from[key] = best
            else:
                value = None
            arrival[key] = value
            return value

        ends = []
        for (cell, port), driver in driven_by.items():
            kind = placed.get(cell, [0, 0, ""])[2]
            if kind == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR") and clock_of.get(cell) == clock:
                setup = SETUP
            elif kind == "DP16KD" and not port.startswith("CLK") and clock_of.get((cell, ebr_side(port))) == clock:
                setup = EBR_SETUP
            else:
                continue
            before = output_arrival(*driver)
            if before is None:
                continue
            ends.append((before + net_delay(driver, (cell, port)) + setup, cell, port, driver))
        ends.sort(reverse=True)
        if not ends:
            raise SystemExit(f"place_paths: no register path on clock {clock}")
        print(f"## {clock}: estimated worst path {ends[0][0]:.2f} ns ({1000 / ends[0][0]:.1f} MHz) against {period:.2f} ns")
        print()
        shown = set()
        for delay, cell, port, driver in ends:
            if len(shown) >= args.paths:
                break
            if unit_of(cell) in shown:
                continue
            shown.add(unit_of(cell))
            steps = [(cell, port)]
            cursor = driver
            while cursor is not None:
                steps.append(cursor)
                back = came_from.get(cursor)
                if back is None:
                    break
                cursor = back[0]
            steps.reverse()
            print(f"{delay:.2f} ns to {cell}.{port}, {len(steps) - 2} logic levels:")
            for step_cell, step_port in steps:
                x, y = position(step_cell) or (-1, -1)
                print(f"    ({x:3d},{y:3d}) {unit_of(step_cell):32s} {step_cell[-70:]}.{step_port}")
            print()


if __name__ == "__main__":
    main()
