#!/usr/bin/env python3
"""Flips one INIT bit of a LUT4 in a netlist JSON.

The LUT is the only one that reads a named net bit (--reads, default bit 1 of
the readout engine's held word, which feeds the bytes of every readout frame)
or the one that drives it (--drives). The bit flipped is the one that the LUT
reads when its constant inputs have their constant values and every other input
is 0, so the fault shows whenever those inputs are all low, as they are in the
zero fields of a segment header.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--reads", default="u_seg.u_readout.held", help="net read by the LUT")
    parser.add_argument("--drives", help="net driven by the LUT, instead of --reads")
    parser.add_argument("--bit", type=int, default=1)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"]["dso_top"]
    net = args.drives or args.reads
    if net not in module["netnames"]:
        sys.exit(f"plant_lut: no net {net}")
    target = module["netnames"][net]["bits"][args.bit]

    if args.drives:
        luts = [(name, cell) for name, cell in module["cells"].items()
                if cell["type"] == "LUT4" and cell["connections"]["Z"] == [target]]
    else:
        luts = [(name, cell) for name, cell in module["cells"].items()
                if cell["type"] == "LUT4" and any(cell["connections"][pin] == [target] for pin in "ABCD")]
    if len(luts) != 1:
        sys.exit(f"plant_lut: {len(luts)} LUT4 cells {'drive' if args.drives else 'read'} {net}[{args.bit}], expected 1")
    name, cell = luts[0]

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
    verb = "drives" if args.drives else "reads"
    print(f"plant_lut: {name} {verb} {net}[{args.bit}], INIT {before} -> {after} (entry {index})")


if __name__ == "__main__":
    main()
