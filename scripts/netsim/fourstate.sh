#!/usr/bin/env bash
# Four-state run of the whole image in Icarus (tb/netsim/tb_fourstate.sv).
# Icarus 13 cannot read the named assignment patterns and packed-array constants of the
# RTL, so read_slang elaborates it and write_verilog writes it back as one flat module
# of processes and operators, before any optimization beyond removing unused wires.
# FOURSTATE_PLANT=reset builds it with the power-up phase reset of the SDRAM controller
# removed, and FOURSTATE_PLANT=status with the JTAG master's status data never loaded from a
# result, both of which must fail.
# Usage: fourstate.sh OUT
set -euo pipefail
cd "$(dirname "$0")/../.."

out=$1
mkdir -p "$out"

flow/sources.sh > "$out/sources.txt"
if [ "${FOURSTATE_PLANT:-}" = reset ]; then
  sed '/^      phase          <= PH_POWER_UP;$/d' rtl/sdram/sdram_ctrl.sv > "$out/sdram_ctrl.sv"
  if cmp -s rtl/sdram/sdram_ctrl.sv "$out/sdram_ctrl.sv"; then
    echo "FAIL: reset not removed from rtl/sdram/sdram_ctrl.sv"
    exit 1
  fi
  diff rtl/sdram/sdram_ctrl.sv "$out/sdram_ctrl.sv" || true
  sed -i "s|^rtl/sdram/sdram_ctrl.sv$|$(realpath "$out")/sdram_ctrl.sv|" "$out/sources.txt"
  grep -q "$out/sdram_ctrl.sv" "$out/sources.txt"
fi
if [ "${FOURSTATE_PLANT:-}" = status ]; then
  sed '/^      status_data <= result_data;$/d' rtl/bus/jtag_bus_master.sv > "$out/jtag_bus_master.sv"
  if cmp -s rtl/bus/jtag_bus_master.sv "$out/jtag_bus_master.sv"; then
    echo "FAIL: status load not removed from rtl/bus/jtag_bus_master.sv"
    exit 1
  fi
  diff rtl/bus/jtag_bus_master.sv "$out/jtag_bus_master.sv" || true
  sed -i "s|^rtl/bus/jtag_bus_master.sv$|$(realpath "$out")/jtag_bus_master.sv|" "$out/sources.txt"
  grep -q "$out/jtag_bus_master.sv" "$out/sources.txt"
fi

yosys -q -l "$out/elaborate.log" -p "
  read_slang $(yosys-config --datdir)/ecp5/cells_bb.v $(tr '\n' ' ' < "$out/sources.txt") --top dso_top
  hierarchy -top dso_top
  setparam -unset GSR t:ODDRX1F t:IDDRX1F
  simplemap t:\$bwmux
  opt_clean
  write_verilog -noattr $out/dso_top_rtl.v
"

python3 scripts/netsim/icarus_models.py "$out/models" sim/ecp5/* tb/models/adc_model.sv

start=$(date +%s)
iverilog -g2012 -o "$out/tb.vvp" -s tb_fourstate rtl/pkg/dso_pkg.sv "$out/dso_top_rtl.v" "$out"/models/*.v \
  "$out"/models/*.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/models/mdio_phy_model.sv \
  tb/netsim/tb_fourstate.sv > "$out/build.log" 2>&1 || { grep -v 'out of bounds' "$out/build.log" | head -20; exit 1; }
echo "fourstate: compiled in $(( $(date +%s) - start )) s"

start=$(date +%s)
timeout 3600 vvp -n "$out/tb.vvp" > "$out/tb.log" 2>&1 || true
echo "fourstate: simulated in $(( $(date +%s) - start )) s"
grep -E '^(PASS|FAIL|summary)|channels trained|frames sent' "$out/tb.log" | head -30
grep -q '^PASS tb_fourstate' "$out/tb.log"
