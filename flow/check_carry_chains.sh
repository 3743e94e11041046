#!/usr/bin/env bash
# Check of flow/carry_chains.py on tests/cases/carry/carry_ops.sv: the rewritten
# netlist must equal the RTL in simulation (with the CCU2C model of the Yosys
# ECP5 library), and nextpnr must pack it with fewer logic cells than the
# netlist of Yosys and add feed cells (at most three each) only to the chains that the rewrite keeps.
# CARRY_SCRIPT names the rewrite to check, so a broken copy can be passed in.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${CARRY_OUT:-${BUILD:-build}/carry}
script=${CARRY_SCRIPT:-flow/carry_chains.py}
lib=$(yosys-config --datdir)/ecp5
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_slang tests/cases/carry/carry_ops.sv --top carry_ops; hierarchy -top carry_ops; \
  proc; flatten; synth_ecp5 -nowidelut -top carry_ops -json $out/yosys.json"
python3 "$script" "$out/yosys.json" "$out/rewritten.json" | tee "$out/rewrite.txt"
kept=$(python3 -c "import re, sys; print(sum(int(n) for n in re.findall(r'kept, [^,]*? (\d+)', open(sys.argv[1]).read())))" "$out/rewrite.txt")

# Simulation of the rewritten netlist beside the RTL. An output that the
# rewrite leaves open is written as 1'hx, which Icarus does not take on an
# output port.
yosys -q -p "read_json $out/rewritten.json; rename carry_ops carry_ops_net; write_verilog -noattr $out/rewritten.v"
sed -i -E "s/\.(COUT|S0|S1)\(1'hx\)/.\1()/" "$out/rewritten.v"
iverilog -g2012 -DNO_INCLUDES -I"$lib" -o "$out/sim.vvp" tests/cases/carry/tb_carry_ops.sv \
  tests/cases/carry/carry_ops.sv "$out/rewritten.v" "$lib/cells_sim.v"
timeout 600 vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q '^PASS' "$out/sim.log"

# Packing of both netlists
count() {
  python3 - "$1" <<'PY'
import json, sys
module = next(iter(json.load(open(sys.argv[1]))["modules"].values()))
comb = sum(1 for c in module["cells"].values() if c["type"] == "TRELLIS_COMB")
feed = sum(1 for n in module["cells"] if n.startswith("$nextpnr_CCU2C")) // 2
print(comb, feed)
PY
}
for netlist in yosys rewritten; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$netlist.json" --pack-only \
    --write "$out/$netlist-packed.json" --log "$out/$netlist-pack.log" --quiet
done
read -r comb_yosys feed_yosys < <(count "$out/yosys-packed.json")
read -r comb_new feed_new < <(count "$out/rewritten-packed.json")
echo "carry chains: logic cells $comb_yosys with the chains of Yosys ($feed_yosys feed CCU2C), $comb_new rewritten ($feed_new feed CCU2C, $kept chains kept)"
if [ "$comb_new" -ge "$comb_yosys" ] || [ "$feed_new" -gt $((3 * kept)) ]; then
  echo "FAIL: the rewrite did not remove the feed cells" >&2
  exit 1
fi
echo "PASS: carry-chain rewrite"
