#!/usr/bin/env python3
"""Synchronizer inputs of a mapped netlist: every flop marked async_reg must take its data straight from a register.

Usage: sync_inputs.py NETLIST [--top MODULE]

A LUT between the source register and the first synchronizer flop can
glitch for the skew between its inputs, and a synchronizer catches the
glitch as an edge. We accept a flip-flop output, a pin, a PLL lock output or
a constant, and list every other driver with the registers behind it. The
netlist is Yosys JSON after synth_ecp5 (flow/synth.sh or a fixture).
"""

import argparse
import json
import re
import sys
from collections import defaultdict

REGISTERS = {"TRELLIS_FF", "IFS1P3BX", "IFS1P3DX"}
DATA_PINS = ("DI", "M", "D")
# Asynchronous outputs of hard cells that are meant to be synchronized
HARD_OUTPUTS = {("EHXPLLL", "LOCK")}
LOGIC_INPUTS = ("A", "B", "C", "D", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN", "BLUT", "ALUT",
                "SD", "M0", "M1")
MAX_DEPTH = 8


def top_module(modules, name):
    if name:
        return modules[name]
    tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        sys.exit(f"sync_inputs: FAIL, {len(tops)} top modules in the netlist, name one with --top")
    return tops[0]


def bit_names(module):
    # Public names first, with the bit index of a wide net
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), item[0])):
        wide = len(net["bits"]) > 1
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, f"{name}[{index + offset}]" if wide else name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    args = parser.parse_args()

    try:
        module = top_module(json.load(open(args.netlist))["modules"], args.top)
    except (OSError, ValueError, KeyError) as error:
        print(f"sync_inputs: FAIL, {error}, check not run")
        return 1
    cells = module["cells"]
    names = bit_names(module)

    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, port)
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    drivers[bit] = (None, name)

    asynchronous = set()
    for name, net in module["netnames"].items():
        if net.get("attributes", {}).get("async_reg"):
            asynchronous.update(bit for bit in net["bits"] if isinstance(bit, int))

    def clock_of(cell):
        bits = cell["connections"].get("CLK", [])
        return names.get(bits[0], str(bits[0])) if bits else "no clock"

    def sources(bit, depth=0, seen=None):
        # Registers, pins and hard outputs behind a net, through logic cells
        seen = set() if seen is None else seen
        if not isinstance(bit, int) or bit in seen:
            return set()
        seen.add(bit)
        cell_name, port = drivers.get(bit, (None, None))
        if cell_name is None:
            return {f"pin {port}"} if port else {"undriven"}
        cell = cells[cell_name]
        if cell["type"] in REGISTERS or (cell["type"], port) in HARD_OUTPUTS or depth >= MAX_DEPTH:
            return {f"{names.get(bit, cell_name)} ({clock_of(cell)})" if cell["type"] in REGISTERS
                    else f"{cell_name}.{port}"}
        found = set()
        for pin, bits in cell["connections"].items():
            if pin in LOGIC_INPUTS and cell.get("port_directions", {}).get(pin) == "input":
                for inner in bits:
                    found |= sources(inner, depth + 1, seen)
        return found

    counts = defaultdict(int)
    failures = []
    for name, cell in sorted(cells.items()):
        if cell["type"] not in REGISTERS or cell["connections"].get("Q", [None])[0] not in asynchronous:
            continue
        sink = names[cell["connections"]["Q"][0]]
        data = [cell["connections"][pin][0] for pin in DATA_PINS if cell["connections"].get(pin)]
        enable = cell["connections"].get("CE", ["1"])[0]
        if len(data) != 1:
            failures.append((sink, clock_of(cell), f"{len(data)} data inputs", set()))
            continue
        bit = data[0]
        if isinstance(bit, str):
            counts["a constant"] += 1
        elif drivers.get(bit, (None, None))[0] is None:
            if bit in drivers:
                counts["a pin"] += 1
            else:
                failures.append((sink, clock_of(cell), "an undriven net", set()))
                continue
        else:
            driver, port = drivers[bit]
            kind = cells[driver]["type"]
            if kind in REGISTERS:
                counts["a register"] += 1
            elif (kind, port) in HARD_OUTPUTS:
                counts[f"{kind} {port}"] += 1
            else:
                failures.append((sink, clock_of(cell), f"{kind} {names.get(bit, driver)}", sources(bit)))
                continue
        if not isinstance(enable, str):
            failures.append((sink, clock_of(cell), f"a clock enable from {names.get(enable, enable)}",
                             sources(enable)))

    total = sum(counts.values()) + len(failures)
    if total == 0:
        print(f"sync_inputs: FAIL, no flop marked async_reg in {args.netlist}, check not run")
        return 1
    for sink, clock, through, behind in failures:
        print(f"sync_inputs: FAIL {sink} ({clock}) fed through {through}"
              + (f", from {', '.join(sorted(behind))}" if behind else ""))
    fed = ", ".join(f"{count} from {kind}" for kind, count in sorted(counts.items()))
    verdict = "FAIL" if failures else "PASS"
    print(f"sync_inputs: {verdict}, {total} synchronizer flops: {fed}, {len(failures)} through logic")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
