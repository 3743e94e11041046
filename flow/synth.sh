#!/usr/bin/env bash
# Synthesis of dso_top for the LFE5U-85F. GOLDEN=1 builds the golden image,
# SEQUENCE_OPTION=0 the image without the sequence trigger option.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/top
mkdir -p "$out"

# Checks that read the netlist start side by side, so the second one waits here and finds it up to date
exec 9> "$out/synth.lock"
flock 9

flow/sources.sh > "$out/sources.txt"

build_id=$(git rev-parse --short=8 HEAD 2>/dev/null || echo 00000000)
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v

# Synthesis runs again only when the content of its inputs changes: the
# sources, this script, the carry-chain rewrite, the build id, the image kind,
# the sequence option and the Yosys version. The build id, the image kind and
# the option reach the netlist only as the set or reset kind of flip-flops
# (STRAP_CELLS), so builds of one tree place and route alike.
stamp=$( { cat $(cat "$out/sources.txt") "$0" flow/trellis_ff.sv flow/carry_chains.py flow/rom_registers.sh; echo "$build_id ${GOLDEN:-0} ${SEQUENCE_OPTION:-1}"; yosys -V; } | sha256sum | cut -d' ' -f1)
if [ -f "$out/dso_top.json" ] && [ "$(cat "$out/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "synth: $out/dso_top.json is up to date"
  exit 0
fi
rm -f "$out/stamp"

yosys -q -l "$out/synth.log" -p "
  read_slang -v $primitives -D STRAP_CELLS -G BUILD_ID=32'h$build_id -G GOLDEN=${GOLDEN:-0} -G SEQUENCE_OPTION=${SEQUENCE_OPTION:-1} flow/trellis_ff.sv $(tr '\n' ' ' < "$out/sources.txt") --top dso_top
  hierarchy -top dso_top
  proc
  flatten
  setattr -set keep 1 a:syn_useioff %ci1:+\$dff[Q] t:\$dff %i
  setattr -set keep 1 a:dso_reset_copy %ci3 t:\$aldff t:\$adff %u %i
  synth_ecp5 -nowidelut -top dso_top -json $out/dso_top_yosys.json
  tee -q -o $out/synth_stat.txt stat
"
# No constant table may take in a register as a ROM (flow/rom_registers.sh)
flow/rom_registers.sh "$out/synth.log"

# Carry chains with their start and carry out inside, so that nextpnr adds no
# feed cells and routes no constant into them (flow/carry_chains.py)
python3 flow/carry_chains.py "$out/dso_top_yosys.json" "$out/dso_top.json" | tee "$out/carry_chains.txt"
echo "$stamp" > "$out/stamp"
echo "synth: $out/dso_top.json"
