#!/usr/bin/env python3
"""Flips one INIT bit of the LUT4 that drives a named net bit of a netlist JSON.

The bit flipped is the one that the LUT reads when its constant inputs have their
constant values and every other input is 0, so the fault shows whenever those
inputs are all low, as they are in the zero fields of a segment header.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", default="wr_data", help="net whose driver is planted (SDRAM write data)")
    parser.add_argument("--bit", type=int, default=1)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"]["dso_top"]
    if args.net not in module["netnames"]:
        sys.exit(f"plant_lut: no net {args.net}")
    target = module["netnames"][args.net]["bits"][args.bit]

    drivers = [(name, cell) for name, cell in module["cells"].items()
               if cell["type"] == "LUT4" and cell["connections"]["Z"] == [target]]
    if len(drivers) != 1:
        sys.exit(f"plant_lut: {args.net}[{args.bit}] is driven by {len(drivers)} LUT4 cells, expected 1")
    name, cell = drivers[0]

    index = 0
    for position, pin in enumerate("ABCD"):
        bit = cell["connections"][pin][0]
        value = int(bit) if bit in ("0", "1") else 0
        index |= value << position

    # INIT is written most significant bit first
    before = cell["parameters"]["INIT"]
    bits = list(before)
    bits[15 - index] = "1" if bits[15 - index] == "0" else "0"
    after = "".join(bits)
    cell["parameters"]["INIT"] = after

    json.dump(design, open(args.output, "w"))
    print(f"plant_lut: {name} drives {args.net}[{args.bit}], INIT {before} -> {after} (entry {index})")


if __name__ == "__main__":
    main()
