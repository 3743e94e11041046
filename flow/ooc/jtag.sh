#!/usr/bin/env bash
# Out-of-context synthesis and place and route of jtag_bus_master. "synth" stops after mapping.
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
! grep -E '^(Latch inferred|Warning: found logic loop)' "$out/synth.log"
[ "${1:-}" = synth ] && exit 0

# Control clock with a third above 50 MHz, JTCK at the 25 MHz limit of the port
cat > "$out/clocks.py" <<'PY'
# Written by flow/ooc/jtag.sh
ctx.addClock("clk", 66.7)
ctx.addClock("jtck", 25)
PY

status=0
for seed in ${SEEDS:-1 2}; do
  log=$out/seed$seed.log
  if ! timeout 1200 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json "$out/jtag_bus_master.json" --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
      --report "$out/seed$seed.report.json" -l "$log" > /dev/null 2>&1; then
    echo "seed $seed: nextpnr failed, see $log"
    status=1
    continue
  fi
  echo "seed $seed:"
  grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:" "$log" | tail -n 4 | sed 's/^Info: */    /'
done
exit $status
