#!/usr/bin/env bash
# Out-of-context synthesis and timing of the recovery loop on the LFE5U-85F
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/loop/ooc
freq=${LOOP_FREQ:-83}
seeds=${LOOP_SEEDS:-"1 2"}
sources="rtl/pkg/dso_pkg.sv rtl/chain/loop_slicer.sv rtl/chain/recovery_loop.sv"
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang $sources; \
  synth_ecp5 -nowidelut -top recovery_loop -json $out/recovery_loop.json; tee -q -o $out/stat.txt stat" || exit 1
python3 flow/carry_chains.py "$out/recovery_loop.json" "$out/recovery_loop_carry.json" | tee "$out/carry_chains.txt" || exit 1

# nextpnr exits non-zero on a timing failure, so every seed is run and the summary decides
for seed in $seeds; do
  rm -f "$out/nextpnr-$seed.log"
  timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --freq "$freq" --placer static --seed "$seed" \
    --json "$out/recovery_loop_carry.json" --report "$out/report-$seed.json" \
    --log "$out/nextpnr-$seed.log" > /dev/null 2>&1
done

python3 flow/ooc/loop_summary.py "$out" "$freq" $seeds
