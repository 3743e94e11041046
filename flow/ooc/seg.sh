#!/usr/bin/env bash
# Out-of-context mapping and timing of seg_unit against the system and control clocks.
# Usage: flow/ooc/seg.sh [SEED...]   (seeds 1 and 2 when none is given)
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/seg/ooc
mkdir -p "$out"

sources="rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/pkg/sys_pkg.sv rtl/lib/sync_bit.sv rtl/seg/seg_regs.sv"
sources="$sources rtl/seg/seg_manager.sv rtl/seg/seg_drain.sv rtl/seg/readout_engine.sv rtl/seg/seg_unit.sv"

yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top seg_unit
  synth_ecp5 -nowidelut -top seg_unit -json $out/seg_unit.json
  tee -q -o $out/stat.txt stat
"
grep -q 'TRELLIS_FF' "$out/stat.txt"
if grep -E '^(Latch inferred|Warning: found logic loop)' "$out/synth.log"; then exit 1; fi

# Carry chains rewritten as for the whole device (flow/carry_chains.py)
python3 flow/carry_chains.py "$out/seg_unit.json" "$out/seg_unit_carry.json" | tee "$out/carry_chains.txt"

# Each clock a third above its frequency: 125 MHz system, 50 MHz control
cat > "$out/clocks.py" <<'PY'
# Written by flow/ooc/seg.sh
ctx.addClock("clk_sys", 165)
ctx.addClock("clk_ctrl", 66.7)
PY

status=0
for seed in ${@:-1 2}; do
  log=$out/seed$seed.log
  if ! timeout 3600 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json "$out/seg_unit_carry.json" --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
      --report "$out/seed$seed.report.json" -l "$log" --timing-allow-fail > /dev/null 2>&1; then
    echo "seed $seed: nextpnr failed, see $log"
    status=1
    continue
  fi
  echo "seed $seed:"
  grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" "$log" | tail -n 6 | sed 's/^Info: */    /'
done
exit $status
