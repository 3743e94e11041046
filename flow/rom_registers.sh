#!/usr/bin/env bash
# Fails when Yosys made a ROM of a constant table and merged a register into
# its read port: the register's bits then come back as unnamed single flops
# with resets of their own, which nextpnr places far from their logic.
# Usage: flow/rom_registers.sh YOSYS_LOG
set -euo pipefail
log=$1
if [ ! -s "$log" ]; then
  echo "rom_registers: $log is missing or empty"
  exit 1
fi
if ! grep -q "Executing MEMORY_DFF pass" "$log"; then
  echo "rom_registers: $log holds no MEMORY_DFF pass, so it cannot be checked"
  exit 1
fi
merged=$(grep -c "read port address .*memory_bmux2rom.*merged address FF to cell" "$log" || true)
if [ "$merged" != 0 ]; then
  echo "rom_registers: $merged ROM read ports of constant tables took in an address register:"
  grep "read port address .*memory_bmux2rom.*merged address FF to cell" "$log" | head -n 10
  exit 1
fi
echo "rom_registers: no ROM of a constant table took in a register"
