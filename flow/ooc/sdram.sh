#!/usr/bin/env bash
# Mapping of the SDRAM controller and MDIO master, and out-of-context timing of sdram_ctrl.
# Usage: flow/ooc/sdram.sh [synth]   ("synth" stops after mapping both units)
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/sdram/ooc
mkdir -p "$out"

pkg="rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/pkg/sys_pkg.sv"
for unit in sdram_ctrl:${SDRAM_CTRL:-rtl/sdram/sdram_ctrl.sv} mdio_master:${MDIO_MASTER:-rtl/mdio/mdio_master.sv}; do
  top=${unit%%:*}
  yosys -q -l "$out/$top.synth.log" -p "
    read_slang $pkg ${unit#*:} --top $top
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -q -o $out/$top.stat.txt stat
  "
  grep -q 'TRELLIS_FF' "$out/$top.stat.txt"
  if grep -E '^(Latch inferred|Warning: found logic loop)' "$out/$top.synth.log"; then exit 1; fi
done
[ "${1:-}" = synth ] && exit 0

# Carry chains rewritten as for the whole device (flow/carry_chains.py)
python3 flow/carry_chains.py "$out/sdram_ctrl.json" "$out/sdram_ctrl_carry.json" | tee "$out/carry_chains.txt"

# System clock a third above 125 MHz
cat > "$out/clocks.py" <<'PY'
# Written by flow/ooc/sdram.sh
ctx.addClock("clk_sys", 165)
PY

status=0
for seed in ${SEEDS:-1 2}; do
  log=$out/sdram_ctrl.seed$seed.log
  if ! timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json "$out/sdram_ctrl_carry.json" --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
      --report "$out/sdram_ctrl.seed$seed.report.json" -l "$log" > /dev/null 2>&1; then
    echo "seed $seed: nextpnr failed, see $log"
    status=1
    continue
  fi
  echo "seed $seed:"
  grep -E "TRELLIS_COMB:|TRELLIS_FF:" "$log" | sed 's/^Info: */    /'
  grep -E "Max frequency for clock" "$log" | tail -n 1 | sed 's/^Info: */    /'
done
exit $status
