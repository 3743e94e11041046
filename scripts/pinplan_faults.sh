#!/usr/bin/env bash
# Plants one fault at a time in a copy of the LPF and expects the pin check to reject every copy
set -euo pipefail
cd "$(dirname "$0")/.."

ports=$1
work=${BUILD:-build}/top/pin-faults
mkdir -p "$work"

faults=(
  "no IO standard|/IOBUF PORT \"sdram_a\[3\]\"/d"
  "no pin|/LOCATE COMP \"led\[2\]\"/d"
  "wrong bank|s/\"adc1_d\[0\]\" SITE \"[A-Z0-9]*\"/\"adc1_d[0]\" SITE \"K6\"/"
  "wrong VCCIO|s/PORT \"sdram_dq\[7\]\" IO_TYPE=LVCMOS33/PORT \"sdram_dq[7]\" IO_TYPE=LVCMOS25/"
  "clock off a PCLK pin|s/\"adc2_dco\" SITE \"[A-Z0-9]*\"/\"adc2_dco\" SITE \"K27\"/"
  "receive clock off the PLL pin|s/\"rgmii_rxc\" SITE \"AD32\"/\"rgmii_rxc\" SITE \"AB32\"/"
  "LVDS without termination|s/PORT \"adc3_d\[5\]\" IO_TYPE=LVDS DIFFRESISTOR=100/PORT \"adc3_d[5]\" IO_TYPE=LVDS/"
  "wrong clock frequency|s/FREQUENCY PORT \"osc_clk\" 50 MHZ/FREQUENCY PORT \"osc_clk\" 25 MHZ/"
)

python3 scripts/pinplan.py check --netlist "$ports" > "$work/clean.log"

missed=0
for entry in "${faults[@]}"; do
  name=${entry%%|*}
  edit=${entry#*|}
  copy="$work/${name// /_}.lpf"
  sed "$edit" constraints/dso.lpf > "$copy"
  if cmp -s "$copy" constraints/dso.lpf; then
    echo "fault '$name' did not change the LPF" >&2
    exit 2
  fi
  set +e
  python3 scripts/pinplan.py check --lpf "$copy" --netlist "$ports" > "$copy.log" 2>&1
  status=$?
  set -e
  if [ $status -eq 1 ]; then
    echo "caught: $name ($(grep -m1 'pin check:' "$copy.log"))"
  else
    echo "MISSED: $name (exit $status)"
    missed=$((missed + 1))
  fi
done
[ $missed -eq 0 ]
