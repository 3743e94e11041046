#!/usr/bin/env bash
# Out-of-context synthesis and timing of the top level's own units on the device
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/top/ooc
freq=${FREQ:-67}
seeds=${SEEDS:-"1 2"}
mkdir -p "$out"

common="rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/lib/sync_bit.sv rtl/sys/reset_sync.sv"

for unit in bus_interconnect bus_master_mux global_regs reset_ctrl; do
  case $unit in
    bus_*|global_regs) source=rtl/bus/$unit.sv ;;
    *) source=rtl/sys/$unit.sv ;;
  esac
  yosys -q -l "$out/$unit.synth.log" -p "
    read_slang $common $source --top $unit
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
    tee -q -o $out/$unit.stat.txt stat
  "
  python3 flow/carry_chains.py "$out/$unit.json" "$out/${unit}_carry.json" > "$out/$unit.carry_chains.txt"
  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq "$freq" \
      --json "$out/${unit}_carry.json" --placer static --seed "$seed" \
      --report "$out/$unit.seed$seed.json" --log "$out/$unit.seed$seed.log" --quiet
    echo "$unit seed $seed:"
    grep -E "Max frequency for clock" "$out/$unit.seed$seed.log" | tail -4
  done
done
