#!/usr/bin/env python3
"""Every DP16KD configuration of a netlist must be one that tb_dp16kd runs.

A configuration is the two port widths, the write mode of each port that writes,
the reset mode when a reset pin is driven, the output registers, and whether the
RAM starts with contents. A RAM that starts at zero is covered by a mode with
contents as well.

Usage: dp16kd_cover.py DESIGN_JSON MODES_JSON
"""
import collections
import json
import sys


def number(value):
    return int(value, 2) if isinstance(value, str) and value and set(value) <= {"0", "1", "x"} else value


def configurations(path):
    with open(path) as f:
        netlist = json.load(f)
    found = collections.Counter()
    for module in netlist["modules"].values():
        for cell in module["cells"].values():
            if cell["type"] != "DP16KD":
                continue
            parameters, connections = cell["parameters"], cell["connections"]

            def driven(pin):
                bits = connections.get(pin, ["0"])
                return not all(bit in ("0", "x") for bit in bits)

            def text(name, default):
                value = parameters.get(name, default)
                return value.strip() if isinstance(value, str) and not set(value) <= {"0", "1"} else default

            key = (number(parameters.get("DATA_WIDTH_A", "18")), number(parameters.get("DATA_WIDTH_B", "18")),
                   text("WRITEMODE_A", "NORMAL") if driven("WEA") else "-",
                   text("WRITEMODE_B", "NORMAL") if driven("WEB") else "-",
                   text("RESETMODE", "SYNC") if driven("RSTA") or driven("RSTB") else "-",
                   text("REGMODE_A", "NOREG"), text("REGMODE_B", "NOREG"),
                   any(number(value) for name, value in parameters.items() if name.startswith("INITVAL")))
            found[key] += 1
    return found


design, modes = configurations(sys.argv[1]), configurations(sys.argv[2])
missing = 0
for key, count in sorted(design.items(), key=lambda item: -item[1]):
    covered = key in modes or (not key[-1] and key[:-1] + (True,) in modes)
    missing += not covered
    print(f"{'covered' if covered else 'FAIL not covered'}: {count} DP16KD, widths {key[0]} and {key[1]}, "
          f"write modes {key[2]} and {key[3]}, reset {key[4]}, {key[5]} {key[6]}, "
          f"{'initial contents' if key[7] else 'zero at start'}")
if not design:
    print("FAIL no DP16KD in the design")
    sys.exit(1)
if missing:
    sys.exit(1)
print(f"PASS dp16kd_cover: {sum(design.values())} DP16KD in {len(design)} configurations, each run by tb_dp16kd")
