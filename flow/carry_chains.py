#!/usr/bin/env python3
"""Rebuild the carry chains of a synthesized ECP5 netlist so that nextpnr adds no feed cells.

nextpnr-ecp5 puts a feed-in CCU2C ahead of every chain whose first carry in has
a net, a constant included, and a feed-out CCU2C behind every chain whose last
carry out has a net, even one that nothing reads. With the chains of Yosys
that is two CCU2C per chain; in the netlist of run r19 it was 2,488 CCU2C
(4,976 logic cells, 5.9 % of the device) and 1,226 loads on the constant
nets, which cross the die. After this script the same netlist packs to
61,352 logic cells instead of 64,788.

This script moves both ends into the chain. The halves of a chain are taken
in order, and:

  * a carry start half goes first. Its LUT4 is 0 with its inputs tied high,
    so it ignores the carry arriving from the west, and its carry out is its
    LUT2: INIT 0x0000 for a carry in of 0, 0x0008 for 1, and 0x000A with the
    carry-in signal on input A;
  * trailing halves whose sum nothing reads are dropped when nothing reads
    the last carry out;
  * when logic reads the last carry out, a carry out half goes last, with
    LUT4 0, so that its sum is its carry in;
  * the halves are paired into new CCU2C cells, the first carry in and the
    last carry out left unconnected.

Per half S = LUT4 ^ CIN and COUT = LUT4 ? CIN : LUT2, with LUT4 on
INIT[{D,C,B,A}] and LUT2 on INIT[{B,A}]; an unconnected or tied-high input
reads 1 (the CCU2C model of the device library and nextpnr-ecp5's packer).
A chain with a carry out read in its middle, or a half with INJECT1 set, is
left as it is and counted.

flow/check_carry_chains.sh checks the result against the RTL in simulation
and counts the feed cells that nextpnr still adds.

Usage: carry_chains.py IN.json OUT.json
"""

import json
import sys
from collections import Counter

START = {"0": 0x0000, "x": 0x0000, "1": 0x0008}
START_SIGNAL = 0x000A
PASS = 0x0000
HIGH = "1"
OPEN = "x"


def top_module(design):
    for name, module in design["modules"].items():
        if "1" in str(module.get("attributes", {}).get("top", "")):
            return name, module
    sys.exit("carry_chains: no top module")


def main():
    src, dst = sys.argv[1], sys.argv[2]
    design = json.load(open(src))
    name, module = top_module(design)
    cells = module["cells"]

    readers = Counter()
    drivers = {}
    next_bit = 0
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            for bit in bits:
                if isinstance(bit, int):
                    next_bit = max(next_bit, bit + 1)
                    if direction == "output":
                        drivers[bit] = (cell_name, port)
                    else:
                        readers[bit] += 1
    for port in module["ports"].values():
        for bit in port["bits"]:
            if isinstance(bit, int):
                next_bit = max(next_bit, bit + 1)
                if port["direction"] != "input":
                    readers[bit] += 1
    for net in module["netnames"].values():
        for bit in net["bits"]:
            if isinstance(bit, int):
                next_bit = max(next_bit, bit + 1)

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    carry = {n: c for n, c in cells.items() if c["type"] == "CCU2C"}
    following = {}
    heads = []
    for cell_name, cell in carry.items():
        cin = cell["connections"]["CIN"][0]
        source = drivers.get(cin) if isinstance(cin, int) else None
        if source and source[0] in carry and source[1] == "COUT":
            following[source[0]] = cell_name
        else:
            heads.append(cell_name)

    stats = Counter()
    for head in sorted(heads):
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        stats["chains"] += 1

        # Chains that this script does not rebuild
        middle_read = any(readers[carry[c]["connections"]["COUT"][0]] != 1 for c in chain[:-1])
        injected = any(carry[c]["parameters"].get(p, "NO").strip() != "NO"
                       for c in chain for p in ("INJECT1_0", "INJECT1_1"))
        if middle_read or injected:
            stats["kept, carry out read in the middle" if middle_read else "kept, INJECT1 set"] += 1
            continue

        halves = []
        for c in chain:
            connections, parameters = carry[c]["connections"], carry[c]["parameters"]
            for h in "01":
                halves.append({
                    "init": int(parameters[f"INIT{h}"], 2),
                    "inputs": [connections[f"{pin}{h}"][0] for pin in "ABCD"],
                    "sum": connections[f"S{h}"][0],
                })

        cout = carry[chain[-1]]["connections"]["COUT"][0]
        carry_out_read = isinstance(cout, int) and readers[cout] > 0
        if not carry_out_read:
            while halves and not (isinstance(halves[-1]["sum"], int) and readers[halves[-1]["sum"]] > 0):
                halves.pop()
                stats["halves dropped"] += 1

        cin = carry[head]["connections"]["CIN"][0]
        if isinstance(cin, int):
            start = {"init": START_SIGNAL, "inputs": [cin, HIGH, HIGH, HIGH], "sum": OPEN}
        else:
            start = {"init": START[cin], "inputs": [HIGH] * 4, "sum": OPEN}
        halves.insert(0, start)
        if carry_out_read:
            halves.append({"init": PASS, "inputs": [HIGH] * 4, "sum": cout})
        if len(halves) % 2:
            halves.append({"init": PASS, "inputs": [HIGH] * 4, "sum": OPEN})

        template = carry[head]
        for c in chain:
            del cells[c]
        previous = OPEN
        count = len(halves) // 2
        for k in range(count):
            pair = halves[2 * k: 2 * k + 2]
            link = OPEN if k == count - 1 else fresh()
            connections = {"CIN": [previous], "COUT": [link]}
            for h, half in zip("01", pair):
                for pin, value in zip("ABCD", half["inputs"]):
                    connections[f"{pin}{h}"] = [value]
                connections[f"S{h}"] = [half["sum"]]
            cells[f"{head}$chain{k}"] = {
                "hide_name": 1,
                "type": "CCU2C",
                "parameters": {
                    "INIT0": format(pair[0]["init"], "016b"),
                    "INIT1": format(pair[1]["init"], "016b"),
                    "INJECT1_0": "NO",
                    "INJECT1_1": "NO",
                },
                "attributes": template.get("attributes", {}),
                "port_directions": template["port_directions"],
                "connections": connections,
            }
            previous = link
        stats["CCU2C before"] += len(chain)
        stats["CCU2C after"] += count
        stats["rebuilt"] += 1

    json.dump(design, open(dst, "w"))
    print("carry_chains: " + ", ".join(f"{k} {v}" for k, v in sorted(stats.items())))


if __name__ == "__main__":
    main()
