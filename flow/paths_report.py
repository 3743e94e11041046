#!/usr/bin/env python3
"""Table of the worst routed register paths of each clock, from flow/path_dump.py."""

import argparse
import json
import sys


def short(name, width=58):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="paths.json of flow/path_dump.py")
    parser.add_argument("report", help="nextpnr --report JSON of the same run")
    parser.add_argument("--clock", action="append", required=True,
                        help="clock net to report; its worst path must agree with nextpnr's")
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.25,
                        help="largest difference in ns from nextpnr's worst path")
    args = parser.parse_args()

    with open(args.paths) as f:
        paths = json.load(f)
    with open(args.report) as f:
        fmax = json.load(f)["fmax"]

    status = 0
    for clock in args.clock:
        if clock not in fmax or clock not in paths or not paths[clock]:
            print(f"FAIL {clock}: missing from the nextpnr report or the path dump")
            status = 1
            continue
        period = 1000.0 / fmax[clock]["constraint"]
        nextpnr_worst = 1000.0 / fmax[clock]["achieved"]
        rows = paths[clock]
        worst = rows[0]["delay_ns"]
        verdict = "agrees with" if abs(worst - nextpnr_worst) <= args.tolerance else "DIFFERS from"
        print(f"## {clock}: worst register path {worst:.2f} ns against {period:.2f} ns, "
              f"{verdict} nextpnr's {nextpnr_worst:.2f} ns\n")
        if verdict != "agrees with":
            print(f"FAIL {clock}: the path dump differs from nextpnr by more than {args.tolerance} ns\n")
            status = 1
        print("| Delay (ns) | Slack (ns) | Levels | Tiles | Launch | Capture |")
        print("|---|---|---|---|---|---|")
        for row in rows[:args.rows]:
            first, last = row["steps"][0]["loc"], row["steps"][-1]["loc"]
            tiles = abs(first[0] - last[0]) + abs(first[1] - last[1]) if first and last else "?"
            print(f"| {row['delay_ns']:.2f} | {period - row['delay_ns']:.2f} | {row['logic_levels']} | {tiles} "
                  f"| {short(row['launch'])} {tuple(first) if first else ''} "
                  f"| {short(row['capture'] + '.' + row['pin'])} {tuple(last) if last else ''} |")
        units = {}
        for row in rows:
            if row["delay_ns"] > period:
                key = unit_of(row["capture"])
                units[key] = units.get(key, 0) + 1
        if units:
            print("\nFailing endpoints among the worst " + str(len(rows)) + " by unit: "
                  + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items(), key=lambda x: -x[1])))
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
