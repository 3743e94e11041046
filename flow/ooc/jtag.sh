#!/usr/bin/env bash
# Out-of-context synthesis and place and route of jtag_bus_master. "synth" stops after the edge check.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/jtag/ooc
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
  read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/bus/jtag_bus_master.sv --top jtag_bus_master
  synth_ecp5 -nowidelut -top jtag_bus_master -json $out/jtag_bus_master.json
  tee -q -o $out/stat.txt stat
"
grep -q 'JTAGG' "$out/stat.txt"
if grep -E '^(Latch inferred|Warning: found logic loop)' "$out/synth.log"; then exit 1; fi

# Every path between two different JTCK flops must join opposite edges, so the skew of the JTCK
# net can only eat into half a period. A flop feeding itself has no skew and is left out.
python3 - "$out/jtag_bus_master.json" <<'PY'
import json
import sys

cells = json.load(open(sys.argv[1]))["modules"]["jtag_bus_master"]["cells"]
outputs = ("Q", "Z", "OFX", "COUT", "S0", "S1")
jtck = next(c["connections"]["JTCK"][0] for c in cells.values() if c["type"] == "JTAGG")

driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if port in outputs or (cell["type"] == "JTAGG" and port.startswith("J") and port[1:4] != "TDO"):
            for bit in bits:
                driver[bit] = name

def edge(cell):
    return "falling" if cell["parameters"]["CLKMUX"].strip() == "INV" else "rising"

def source_flops(name):
    seen, found = set(), set()
    stack = [bit for port, bits in cells[name]["connections"].items() if port not in ("CLK", "Q") for bit in bits]
    while stack:
        source = driver.get(stack.pop())
        if source is None or source in seen:
            continue
        seen.add(source)
        if cells[source]["type"] == "TRELLIS_FF":
            found.add(source)
        elif cells[source]["type"] != "JTAGG":
            stack += [bit for port, bits in cells[source]["connections"].items() if port not in outputs for bit in bits]
    return found

flops = {name: cell for name, cell in cells.items()
         if cell["type"] == "TRELLIS_FF" and cell["connections"]["CLK"][0] == jtck}
bad = [(source, sink) for sink in flops for source in source_flops(sink)
       if source in flops and source != sink and edge(flops[source]) == edge(flops[sink])]
rising = sum(edge(cell) == "rising" for cell in flops.values())
print(f"JTCK flops: {rising} rising, {len(flops) - rising} falling, {len(bad)} same-edge paths")
for source, sink in bad[:10]:
    print(f"  {source} -> {sink}")
sys.exit(1 if bad or not flops else 0)
PY
[ "${1:-}" = synth ] && exit 0

# Carry chains rewritten as for the whole device (flow/carry_chains.py)
python3 flow/carry_chains.py "$out/jtag_bus_master.json" "$out/jtag_bus_master_carry.json" | tee "$out/carry_chains.txt"

# Control clock with a third above 50 MHz, JTCK at the 25 MHz limit of the port
cat > "$out/clocks.py" <<'PY'
# Written by flow/ooc/jtag.sh
ctx.addClock("clk", 66.7)
ctx.addClock("jtck", 25)
PY

status=0
for seed in ${SEEDS:-1 2 3 4 5}; do
  log=$out/seed$seed.log
  if ! timeout 1200 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json "$out/jtag_bus_master_carry.json" --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
      --report "$out/seed$seed.report.json" -l "$log" > /dev/null 2>&1; then
    echo "seed $seed: nextpnr failed, see $log"
    status=1
  else
    echo "seed $seed:"
  fi
  grep -E "Max frequency for clock" "$log" | tail -n 2 | sed 's/^Info: */    /' || true
  echo "    hold violations: $(grep -c 'Hold/min time violation for' "$log")"
done
exit $status
