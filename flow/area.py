#!/usr/bin/env python3
"""Area of every unit of dso_top from the synthesized netlist, beside the requirements' estimate and release 1.0.

Usage: area.py NETLIST [--baseline FILE]
       area.py NETLIST --write-baseline COMMIT > flow/area_release-1.0.tsv

LUT4 counts every LUT4 cell, two per CCU2C and four per 16 x 4 distributed RAM.
The compare and qualifier unit of each channel may grow to 110 % of its
release 1.0 count in every resource, and the script exits 1 when one does not,
or when a unit or channel of either side is missing.
"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

# Units in the order of the requirements' table, with the estimate per
# instance (LUTs, RAMs, multipliers) and the instance names that belong to it.
# A cell belongs to the first unit whose pattern matches its hierarchical name.
CHAN = r"u_trig\.g_chan\[(\d)\]\.u_chain\."
QUALIFIER = "Masked pattern compare and qualifier"
UNITS = [
    ("LVDS capture and lane training", (900, 0, 0), r"^u_adc(\d)\."),
    ("Correction and trigger filter", (1500, 0, 16), CHAN + r"u_filter\."),
    ("Interpolated edge detector", (2000, 1, 8), CHAN + r"u_edges\."),
    ("Recovery loop and bit slicer", (2200, 0, 0), CHAN + r"u_loop\."),
    ("Comma alignment, decoder, symbol record", (1800, 2, 0), CHAN + r"(u_align|u_decoder|u_record)\."),
    (QUALIFIER, (2600, 0, 0), CHAN + r"u_qualifier\."),
    ("Chain input, pads and taps", None, CHAN),
    ("Capture ring", (700, 32, 0), r"^u_trig\.g_ring\[(\d)\]\."),
    ("Trigger core: settings, events, combiner", None, r"^u_trig\."),
    ("Segment drain", None, r"^u_seg\.(.*drain)"),
    ("SDRAM controller and segment manager", (2000, 4, 0), r"^(u_sdram|u_seg)\."),
    ("Ethernet MAC, framing, register bridge", (3000, 6, 0), r"^(u_eth|u_bridge)\."),
    ("Flash writer", None, r"^u_flash(_io)?\."),
    ("MDIO master", None, r"^u_mdio(_io)?\."),
    ("Register bus, JTAG master, global registers", None, r"^(u_bus|u_bus_mux|u_jtag|u_global)\."),
    ("Clocks, resets, I/O cells and top level", None, r""),
]

KINDS = {
    "LUT4": "lut",
    "CCU2C": "carry",
    "TRELLIS_DPR16X4": "ram16",
    "TRELLIS_FF": "ff",
    "DP16KD": "ebr",
    "MULT18X18D": "mult",
}

# Columns of the release 1.0 file, in its order
RESOURCES = ("lut4", "ff", "ebr", "mult")
BASELINE = Path(__file__).with_name("area_release-1.0.tsv")


def owner(name):
    scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
    for unit, _, pattern in UNITS:
        match = re.match(pattern, scope)
        if match:
            instance = match.group(1) if match.groups() and match.group(1) and match.group(1).isdigit() else "-"
            return unit, instance
    raise AssertionError("the last unit matches every name")


def count(path):
    module = json.load(open(path))["modules"]["dso_top"]
    counts = {unit: {} for unit, _, _ in UNITS}
    unknown = Counter()
    for name, cell in module["cells"].items():
        kind = KINDS.get(cell["type"])
        if kind is None:
            unknown[cell["type"]] += 1
            continue
        unit, instance = owner(name)
        counts[unit].setdefault(instance, Counter())[kind] += 1
    return counts, unknown


def resources(c):
    return {"lut4": c["lut"] + 2 * c["carry"] + 4 * c["ram16"], "ff": c["ff"], "ebr": c["ebr"], "mult": c["mult"]}


def read_baseline(path):
    baseline = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 + len(RESOURCES) or not all(f.isdigit() for f in fields[2:]):
            sys.exit(f"area: {path} line {number} unparsed: {line!r}")
        baseline.setdefault(fields[0], {})[fields[1]] = dict(zip(RESOURCES, map(int, fields[2:])))
    return baseline


def write_baseline(counts, commit):
    print(f"# Area of every unit and instance on release 1.0 (commit {commit}), written by")
    print("# flow/area.py --write-baseline from the netlist of make area on that commit.")
    print("# Unit, instance (channel or ADC, - for one), LUT4, FF, EBR, multipliers.")
    for unit, _, _ in UNITS:
        for instance, c in sorted(counts[unit].items()):
            figures = resources(c)
            print("\t".join([unit, instance] + [str(figures[r]) for r in RESOURCES]))


def unit_table(counts, unknown):
    print("| Unit | Instances | LUT4 logic | LUT4 in carry (2 per CCU2C) | LUT4 as RAM (4 per DPR16X4) "
          "| FF | EBR | Multipliers | LUT4 total per instance | Estimate per instance (LUTs, RAMs, multipliers) |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    total = Counter()
    for unit, estimate, _ in UNITS:
        c = sum(counts[unit].values(), Counter())
        luts = c["lut"] + 2 * c["carry"] + 4 * c["ram16"]
        n = max(len(counts[unit]), 1)
        total.update({"lut": c["lut"], "carry": 2 * c["carry"], "ram": 4 * c["ram16"], "ff": c["ff"],
                      "ebr": c["ebr"], "mult": c["mult"]})
        shown = "-" if estimate is None else f"{estimate[0]:,}, {estimate[1]}, {estimate[2]}"
        print(f"| {unit} | {n} | {c['lut']:,} | {2 * c['carry']:,} | {4 * c['ram16']:,} "
              f"| {c['ff']:,} | {c['ebr']} | {c['mult']} | {luts // n:,} | {shown} |")
    all_luts = total["lut"] + total["carry"] + total["ram"]
    print(f"| Total | | {total['lut']:,} | {total['carry']:,} | {total['ram']:,} | {total['ff']:,} "
          f"| {total['ebr']} | {total['mult']} | {all_luts:,} | 51,800, 150, 96 |")
    if unknown:
        print("\nOther cells: " + ", ".join(f"{kind} {n}" for kind, n in sorted(unknown.items())))


def change(now, before):
    if before == 0:
        return "-" if now == 0 else "new"
    return f"{100.0 * (now - before) / before:+.1f} %"


def release_table(counts, baseline):
    print("\n| Unit | LUT4 per instance | Release 1.0 | Change | FF per instance | Release 1.0 | Change |")
    print("|---|---|---|---|---|---|---|")
    for unit, _, _ in UNITS:
        now = [resources(c) for c in counts[unit].values()]
        before = list(baseline.get(unit, {}).values())
        cells = []
        for resource in ("lut4", "ff"):
            a = sum(r[resource] for r in now) // max(len(now), 1)
            b = sum(r[resource] for r in before) // max(len(before), 1)
            cells += [f"{a:,}", f"{b:,}" if before else "none", change(a, b) if before else "-"]
        print(f"| {unit} | " + " | ".join(cells) + " |")


def gate(counts, baseline):
    # Exceeding 110 % in integers: 10 x now > 11 x release 1.0
    print(f"\n| Channel | {QUALIFIER}: LUT4 | Release 1.0 | Limit | FF | Release 1.0 | Limit "
          "| EBR, multipliers | Release 1.0 | Result |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    now, before = counts[QUALIFIER], baseline.get(QUALIFIER, {})
    failures = []
    for channel in sorted(set(now) | set(before)):
        if channel not in now or channel not in before:
            side = "this netlist" if channel not in now else "release 1.0"
            failures.append(f"channel {channel} has no {QUALIFIER.lower()} unit in {side}")
            print(f"| {channel} | | | | | | | | | not counted |")
            continue
        a, b = resources(now[channel]), before[channel]
        over = [r for r in RESOURCES if 10 * a[r] > 11 * b[r]]
        for r in over:
            failures.append(f"channel {channel}: {r.upper()} {a[r]:,} above {11 * b[r] // 10:,} "
                            f"(110 % of {b[r]:,} on release 1.0)")
        print(f"| {channel} | {a['lut4']:,} | {b['lut4']:,} | {11 * b['lut4'] // 10:,} | {a['ff']:,} | {b['ff']:,} "
              f"| {11 * b['ff'] // 10:,} | {a['ebr']}, {a['mult']} | {b['ebr']}, {b['mult']} "
              f"| {'over ' + ', '.join(r.upper() for r in over) if over else 'within'} |")
    if len(now) == 0:
        failures.append(f"no {QUALIFIER.lower()} unit in this netlist")
    print()
    for line in failures:
        print(f"area gate: FAIL {line}")
    if failures:
        return 1
    print(f"area gate: PASS, the compare and qualifier unit of each of {len(now)} channels "
          "within 110 % of release 1.0")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--baseline", default=BASELINE)
    parser.add_argument("--write-baseline", metavar="COMMIT")
    args = parser.parse_args()
    counts, unknown = count(args.netlist)
    if args.write_baseline:
        write_baseline(counts, args.write_baseline)
        return 0
    if not Path(args.baseline).is_file():
        print(f"area gate: FAIL, no release 1.0 figures in {args.baseline}")
        return 1
    baseline = read_baseline(args.baseline)
    unit_table(counts, unknown)
    release_table(counts, baseline)
    return gate(counts, baseline)


if __name__ == "__main__":
    sys.exit(main())
