#!/usr/bin/env python3
"""Two synthesized netlists of one tree must be the same apart from the build straps.

The build id, the image kind and the sequence option reach the netlist only as
the set or reset kind (REGSET) of the strap flip-flops, so the shipped and golden
builds, the builds with and without the option, and builds of different commits
of one tree, place and route alike. This compares every cell's
type, connections and parameters and every net's bits, and fails on any other
difference or when no strap flip-flop is found.

Usage: netlist_same.py A.json B.json [--top dso_top]
"""
import argparse
import json
import re
import sys

STRAP = re.compile(r"^(u_global\.g_build_id\[\d+\]\.u_bit|u_flash\.u_golden|u_global\.u_option"
                   r"|u_trig\.g_chan\[\d\]\.u_chain\.u_qualifier\.u_option)$")


def load(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        sys.exit(f"netlist_same: {path} has no module {top}")
    return modules[top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--top", default="dso_top")
    args = parser.parse_args()
    a = load(args.a, args.top)
    b = load(args.b, args.top)

    problems = []
    straps = 0
    strap_kinds = 0
    for name in sorted(set(a["cells"]) | set(b["cells"])):
        if name not in a["cells"] or name not in b["cells"]:
            problems.append(f"cell {name} is in one netlist only")
            continue
        cell_a, cell_b = a["cells"][name], b["cells"][name]
        if cell_a["type"] != cell_b["type"] or cell_a["connections"] != cell_b["connections"]:
            problems.append(f"cell {name} differs in type or connections")
            continue
        params_a = dict(cell_a.get("parameters", {}))
        params_b = dict(cell_b.get("parameters", {}))
        if STRAP.match(name):
            if cell_a["type"] != "TRELLIS_FF":
                problems.append(f"strap {name} is a {cell_a['type']}, not a TRELLIS_FF")
                continue
            straps += 1
            strap_kinds += params_a.pop("REGSET", None) != params_b.pop("REGSET", None)
        if params_a != params_b:
            keys = sorted(k for k in set(params_a) | set(params_b) if params_a.get(k) != params_b.get(k))
            problems.append(f"cell {name} differs in parameters {', '.join(keys)}")

    nets_a = {n: v["bits"] for n, v in a["netnames"].items()}
    nets_b = {n: v["bits"] for n, v in b["netnames"].items()}
    if nets_a != nets_b:
        names = sorted(n for n in set(nets_a) | set(nets_b) if nets_a.get(n) != nets_b.get(n))
        problems.append(f"{len(names)} nets differ, first {names[0]}")

    if straps == 0:
        problems.append("no strap flip-flop found")
    for line in problems[:20]:
        print(f"netlist_same: {line}")
    if problems:
        print(f"netlist_same: FAIL, {len(problems)} differences besides the straps")
        return 1
    print(f"netlist_same: same netlist, {straps} strap flip-flops, {strap_kinds} of them of another kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
