#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of one unit of the symbol area.
# Usage: flow/ooc/symbol.sh UNIT [SEED]
set -euo pipefail
cd "$(dirname "$0")/../.."

unit=$1
seed=${2:-1}
out=${BUILD:-build}/symbol/ooc/$unit
mkdir -p "$out"

pkg=rtl/pkg/dso_pkg.sv
case $unit in
  comma_align|decoder_8b10b|pattern_qualifier|symbol_record)
    sources="$pkg rtl/chain/$unit.sv" ;;
  trig_combiner)
    sources="$pkg rtl/trig/$unit.sv" ;;
  capture_ring)
    sources="$pkg rtl/ring/$unit.sv" ;;
  trig_chain)
    sources="$pkg rtl/chain/corr_filter.sv rtl/chain/edge_detect.sv rtl/chain/loop_slicer.sv rtl/chain/recovery_loop.sv"
    sources="$sources rtl/chain/comma_align.sv rtl/chain/decoder_8b10b.sv rtl/chain/pattern_qualifier.sv"
    sources="$sources rtl/chain/symbol_record.sv rtl/chain/trig_chain.sv" ;;
  *)
    echo "symbol.sh: unknown unit $unit" >&2
    exit 2 ;;
esac

# Trigger clock a third above 62.5 MHz, system clock a third above 125 MHz
echo 'FREQUENCY PORT "clk" 83.4 MHZ;' > "$out/clocks.lpf"
if grep -q sys_clk $sources; then
  echo 'FREQUENCY PORT "sys_clk" 166.7 MHZ;' >> "$out/clocks.lpf"
fi

yosys -q -l "$out/synth.log" \
  -p "read_slang $sources; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -o $out/stat.txt stat"
python3 flow/carry_chains.py "$out/$unit.json" "$out/${unit}_carry.json" > "$out/carry_chains.txt"

# The static placer does not legalise the flip-flops of symbol_record placed
# alone (overlap stays at 45.3 % after 30,000 iterations), so that unit is
# placed with HeAP, as capture_fifo is in flow/ooc/capture.sh
placer=static
[ "$unit" = symbol_record ] && placer=heap

timeout 3600 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --lpf "$out/clocks.lpf" --lpf-allow-unconstrained --freq 83.4 --json "$out/${unit}_carry.json" --placer "$placer" --seed "$seed" \
  --report "$out/report-$seed.json" -l "$out/pnr-$seed.log" --timing-allow-fail > /dev/null 2>&1

grep -E "Max frequency for clock" "$out/pnr-$seed.log" | tail -n 2
grep -E "(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$out/pnr-$seed.log" | tr -s " \t" " "
