#!/usr/bin/env bash
# Out-of-context synthesis and place and route of host_bridge. "synth" stops after mapping.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/bridge/ooc
mkdir -p "$out"

sources="rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/pkg/sys_pkg.sv rtl/lib/sync_bit.sv
  rtl/bridge/bridge_master.sv rtl/bridge/bridge_reply.sv rtl/bridge/bridge_exec.sv rtl/bridge/host_bridge.sv"

yosys -q -l "$out/synth.log" -p "
  read_slang $(echo $sources)
  synth_ecp5 -nowidelut -top host_bridge -json $out/host_bridge.json
  tee -q -o $out/stat.txt stat
"
# A negated command does not stop a set -e script, hence the explicit exits
if grep -E '^(Latch inferred|Warning: found logic loop|Warning: multiple conflicting drivers|Warning: Driver-driver conflict)' \
    "$out/synth.log"; then
  echo "bridge.sh: synthesis warnings above"
  exit 1
fi
# Command store and stored replies, one EBR each
if ! grep -qE '^ +2 +DP16KD$' "$out/stat.txt"; then
  echo "bridge.sh: expected 2 DP16KD"
  exit 1
fi
[ "${1:-}" = synth ] && exit 0

# Carry chains rewritten as for the whole device (flow/carry_chains.py)
python3 flow/carry_chains.py "$out/host_bridge.json" "$out/host_bridge_carry.json" | tee "$out/carry_chains.txt"

# System clock a third above 125 MHz, control clock a third above 50 MHz
cat > "$out/clocks.py" <<'PY'
# Written by flow/ooc/bridge.sh
ctx.addClock("clk_sys", 166.7)
ctx.addClock("clk_ctrl", 66.7)
PY

status=0
for seed in ${SEEDS:-1 2 3}; do
  log=$out/seed$seed.log
  if ! timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json "$out/host_bridge_carry.json" --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
      --report "$out/seed$seed.report.json" -l "$log" > /dev/null 2>&1; then
    echo "seed $seed: nextpnr failed, see $log"
    status=1
    continue
  fi
  echo "seed $seed:"
  grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" "$log" | tail -n 6 | sed 's/^Info: */    /'
done
exit $status
