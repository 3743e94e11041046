#!/usr/bin/env python3
"""Copy a netlist with nextpnr settings added to its top module."""

import json
import sys

# nextpnr reads the "settings" map of the top module into its context, which
# is the only way to reach the router2 settings that have no command-line
# option. A value made only of 0 and 1 would be read as a bit vector, so
# numbers are written with a decimal point or above 1.
source, target, *pairs = sys.argv[1:]
netlist = json.load(open(source))
tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"pnr_settings: {len(tops)} top modules in {source}")
settings = tops[0].setdefault("settings", {})
for pair in pairs:
    key, _, value = pair.partition("=")
    if not key or not value or set(value) <= {"0", "1"}:
        sys.exit(f"pnr_settings: cannot set '{pair}'")
    settings[key] = value
json.dump(netlist, open(target, "w"))
print(f"pnr_settings: {', '.join(pairs)}")
