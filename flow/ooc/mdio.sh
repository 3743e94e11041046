#!/usr/bin/env bash
# Out-of-context synthesis and place and route of mdio_master
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/mdio/ooc
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
  read_slang rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv ${MDIO_MASTER:-rtl/mdio/mdio_master.sv} --top mdio_master
  synth_ecp5 -nowidelut -top mdio_master -json $out/mdio_master.json
  tee -q -o $out/stat.txt stat
"
if grep -E '^(Latch inferred|Warning: found logic loop)' "$out/synth.log"; then exit 1; fi
python3 flow/carry_chains.py "$out/mdio_master.json" "$out/mdio_master_carry.json" | tee "$out/carry_chains.txt"

# The unit runs on the control clock, a third above 50 MHz. MDC is a flop
# output at the control clock / 24 and clocks nothing inside the device.
cat > "$out/clocks.py" <<'PY'
# Written by flow/ooc/mdio.sh
ctx.addClock("clk_ctrl", 66.7)
PY

status=0
for seed in ${SEEDS:-1 2 3}; do
  log=$out/seed$seed.log
  if ! timeout 1200 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json "$out/mdio_master_carry.json" --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
      --report "$out/seed$seed.report.json" -l "$log" > /dev/null 2>&1; then
    echo "seed $seed: nextpnr failed, see $log"
    status=1
  else
    echo "seed $seed:"
  fi
  grep -E "TRELLIS_COMB:|TRELLIS_FF:" "$log" | tail -n 2 | sed 's/^Info:[[:space:]]*/    /' || true
  grep -E "Max frequency for clock" "$log" | tail -n 1 | sed 's/^Info: */    /' || true
  echo "    hold violations: $(grep -c 'Hold/min time violation for' "$log")"
done
exit $status
