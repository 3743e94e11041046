#!/usr/bin/env python3
"""Pins, I/O cells and clock cells of a packed or routed dso_top against the list frozen at release 1.0.

Usage: frozen.py record PACKED ROUTED REPORT COMMIT > flow/frozen_list.txt
       frozen.py check --stage packed NETLIST [--list FILE] [--types TYPE,...] [--items KIND,...]
       frozen.py check --stage routed NETLIST --report REPORT [--list FILE]

Every I/O cell (TRELLIS_IO, I/O logic with its DDR, delay and register
modes) and every clock cell (PLL, CLKDIVF, ECLKSYNCB, DCC) is listed with its
site, parameters, attributes and the nets on its pad and clock ports, one
line per item, with the frequency of every constrained clock from nextpnr's
report. A packed design is held against the same list without the clocks and
without the sites of JTAGG and USRMCLK, which have one site each and are
bound only at placement. The check fails on any item added, lost or changed,
and on a netlist without such cells.

A deliberate change after release 1.0 is a line of six fields at the end of
the list: release, cell or clock, item, value at release 1.0 ("-" for an
added item), value now ("-" for a removed one) and the reason. The check
holds the design against the list with these changes made, and fails when a
change does not start from the listed value.
"""

import argparse
import json
import sys
from pathlib import Path

IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "DELAYG", "IDDRX1F", "IDDRX2F", "ODDRX1F",
            "ODDRX2F", "IFS1P3BX", "IFS1P3DX", "OFS1P3BX", "OFS1P3DX", "USRMCLK"}
CLOCK_TYPES = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "DCCA", "DCSC", "ECLKBRIDGECS", "JTAGG"}

# Ports whose net names are part of the list: pads and clocks
NET_PORTS = {"B", "CLK", "ECLK", "SCLK", "CLKI", "CLKFB", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CDIVX",
             "ECLKI", "ECLKO", "CLKO", "USRMCLKI"}

# Attributes that name sources or the tool's own bookkeeping, not the cell
SKIPPED_ATTRIBUTES = {"src", "hdlname", "module_not_derived", "keep", "BEL", "NEXTPNR_BEL", "BEL_STRENGTH",
                      "unused_bits", "scopename"}

# One site on the device, bound at placement
DEDICATED = {"JTAGG", "USRMCLK"}

LIST = Path(__file__).with_name("frozen_list.txt")


def net_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), item[0])):
        for bit in net["bits"]:
            names.setdefault(bit, name)
    return names


def extract(path, types=None):
    modules = json.load(open(path))["modules"]
    if len(modules) != 1:
        sys.exit(f"frozen: {path} holds {len(modules)} modules, expected the one top level")
    module = next(iter(modules.values()))
    names = net_names(module)
    wanted = IO_TYPES | CLOCK_TYPES if types is None else set(types)
    items = set()
    for name, cell in module["cells"].items():
        if cell["type"] not in wanted:
            continue
        attributes = cell.get("attributes", {})
        items.add(f"{name}\ttype\t{cell['type']}")
        # nextpnr binds global buffers at packing without writing BEL
        items.add(f"{name}\tsite\t{attributes.get('BEL') or attributes.get('NEXTPNR_BEL') or 'unplaced'}")
        for key, value in cell.get("parameters", {}).items():
            items.add(f"{name}\tparameter {key}\t{value}")
        for key, value in attributes.items():
            if key not in SKIPPED_ATTRIBUTES:
                items.add(f"{name}\tattribute {key}\t{value}")
        for port, bits in cell["connections"].items():
            if port in NET_PORTS and bits and isinstance(bits[0], int):
                items.add(f"{name}\tnet {port}\t{names.get(bits[0], '?')}")
    return items


def clocks(report):
    fmax = json.load(open(report)).get("fmax", {})
    return {f"{clock}\tconstraint\t{entry['constraint']:.3f} MHz" for clock, entry in fmax.items()}


def shown(value):
    return f"{int(value, 2)}" if len(value) == 32 and set(value) <= {"0", "1"} else value


def read_list(path):
    items, changes = set(), []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) == 3 and not changes:
            items.add(line)
        elif len(fields) == 6 and all(field.strip() for field in fields):
            changes.append((number, *fields))
        else:
            sys.exit(f"frozen: FAIL, {path} line {number} unparsed: {line!r}")
    return items, changes


def apply_changes(items, changes, path):
    # The list with every named change made, and the changed keys with their release and reason
    values = {tuple(line.split("\t")[:2]): line.split("\t")[2] for line in items}
    named = {}
    for number, release, cell, item, before, after, reason in changes:
        key = (cell, item)
        if values.get(key, "-") != before:
            print(f"frozen: FAIL, {path} line {number}: the release {release} change of {cell}: {item} "
                  f"starts from {shown(before)}, the list holds {shown(values.get(key, '-'))}")
            sys.exit(1)
        if after == "-":
            del values[key]
        else:
            values[key] = after
        named[key] = (release, before, after, reason)
    return {f"{cell}\t{item}\t{value}" for (cell, item), value in values.items()}, named


def packed_part(items):
    # What the packed design shows of a routed list
    dedicated = {line.split("\t")[0] for line in items if line.split("\t")[1:] in [["type", t] for t in DEDICATED]}
    return {line for line in items if line.split("\t")[1] != "constraint"
            and not (line.split("\t")[0] in dedicated and line.split("\t")[1] == "site")}


def record(args):
    routed = extract(args.routed) | clocks(args.report)
    packed = extract(args.packed)
    if packed_part(packed) != packed_part(routed):
        for line in sorted(packed_part(packed) ^ packed_part(routed))[:20]:
            print(f"frozen: packed and routed differ: {line}", file=sys.stderr)
        return 1
    print(f"# Pins, I/O cells and clock cells of dso_top frozen at release 1.0 (commit {args.commit}), written by")
    print("# flow/frozen.py record from the routed design and report of make pnr on the committed seed of")
    print("# that commit, after checking that its packed design (flow/pack.sh) shows the same apart from the")
    print("# clocks and the dedicated sites. Cell or clock, item, value, separated by tabs.")
    print("\n".join(sorted(routed)))
    return 0


def check(args):
    types = args.types.split(",") if args.types else None
    now = extract(args.netlist, types)
    frozen, named = apply_changes(*read_list(args.list), args.list)
    if args.stage == "routed":
        if not args.report:
            print("frozen: FAIL, the routed check needs nextpnr's report for the clocks")
            return 1
        now |= clocks(args.report)
    else:
        frozen, now = packed_part(frozen), packed_part(now)
    if types is not None:
        cells = {line.split("\t")[0] for line in frozen if line.split("\t")[1:] in [["type", t] for t in types]}
        frozen = {line for line in frozen if line.split("\t")[0] in cells}
    if args.items:
        kinds = tuple(args.items.split(","))
        frozen = {line for line in frozen if line.split("\t")[1].startswith(kinds)}
        now = {line for line in now if line.split("\t")[1].startswith(kinds)}
    cells = {line.split("\t")[0] for line in frozen}
    if not frozen:
        print(f"frozen: FAIL, no items of these cells in {args.list}")
        return 1
    if not now:
        print(f"frozen: FAIL, no I/O or clock cell in {args.netlist}")
        return 1

    def keyed(items):
        return {tuple(line.split("\t")[:2]): line.split("\t")[2] for line in items}

    before, after = keyed(frozen), keyed(now)
    differences = []
    for key in sorted(set(before) | set(after)):
        cell, item = key
        listed = f"at release {named[key][0]}" if key in named else "at release 1.0"
        if key not in after:
            differences.append(f"{cell}: {item} {shown(before[key])} {listed}, missing now")
        elif key not in before:
            differences.append(f"{cell}: {item} {shown(after[key])} is new")
        elif before[key] != after[key]:
            differences.append(f"{cell}: {item} {shown(before[key])} {listed}, {shown(after[key])} now")
    compared = {key: change for key, change in named.items() if key in before or key in after}
    for (cell, item), (release, old, new, reason) in sorted(compared.items()):
        print(f"frozen: changed at release {release}: {cell}: {item} {shown(old)} to {shown(new)}, {reason}")
    for line in differences[:40]:
        print(f"frozen: differs: {line}")
    if len(differences) > 40:
        print(f"frozen: and {len(differences) - 40} more differences")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) != 1 else "")
        print(f"frozen: FAIL, {count} from release 1.0 in the {args.stage} design {args.netlist}")
        return 1
    changed = f" and {len(compared)} changed as listed" if compared else ""
    print(f"frozen: PASS, {len(cells)} cells and clocks and {len(frozen) - len(compared)} items of release 1.0 "
          f"unchanged{changed} in the {args.stage} design {args.netlist}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    recorder = commands.add_parser("record")
    recorder.add_argument("packed")
    recorder.add_argument("routed")
    recorder.add_argument("report")
    recorder.add_argument("commit")
    checker = commands.add_parser("check")
    checker.add_argument("netlist")
    checker.add_argument("--stage", choices=("packed", "routed"), required=True)
    checker.add_argument("--list", default=LIST)
    checker.add_argument("--report", help="nextpnr's report of the routed design")
    checker.add_argument("--types", help="compare only cells of these types")
    checker.add_argument("--items", help="compare only these kinds of item (parameter, attribute, site, net)")
    args = parser.parse_args()
    return record(args) if args.command == "record" else check(args)


if __name__ == "__main__":
    sys.exit(main())
