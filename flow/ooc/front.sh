#!/usr/bin/env bash
# Out-of-context synthesis and place and route of corr_filter and edge_detect
#
# usage: flow/ooc/front.sh [unit ...]    (FRONT_SEEDS, FRONT_FREQ override the defaults)
# Fails when a run does not finish or a seed misses the target frequency.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/front/ooc
mkdir -p "$out"

units=${*:-corr_filter edge_detect}
seeds=${FRONT_SEEDS:-1 2}
freq=${FRONT_FREQ:-83}
status=0

for unit in $units; do
  yosys -q -l "$out/$unit.synth.log" \
    -p "read_slang rtl/pkg/dso_pkg.sv rtl/chain/$unit.sv; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json"
  python3 flow/carry_chains.py "$out/$unit.json" "$out/${unit}_carry.json" > "$out/$unit.carry_chains.txt"

  for seed in $seeds; do
    log=$out/$unit.seed$seed.log
    if ! timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --freq "$freq" --json "$out/${unit}_carry.json" --placer static --seed "$seed" \
        --report "$out/$unit.seed$seed.report.json" -l "$log" >/dev/null 2>&1; then
      echo "$unit seed $seed: nextpnr failed, see $log"
      status=1
      continue
    fi

    fmax=$(grep -E "Max frequency for clock" "$log" | tail -n 1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
    if [ -z "$fmax" ]; then
      echo "$unit seed $seed: no Fmax line in $log"
      status=1
      continue
    fi
    verdict=PASS
    if ! awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }'; then
      verdict=FAIL
      status=1
    fi
    echo "$unit seed $seed: Fmax $fmax MHz, target $freq MHz, $verdict"
    grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$log" | tail -n 5 | sed 's/^Info: */    /'
  done
done

exit $status
