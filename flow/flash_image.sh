#!/usr/bin/env bash
# Release flash file: the release 1.0 golden image and this tree's shipped image, assembled and checked
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLASH_IMAGE_OUT:-${BUILD:-build}/flash/image}
golden_commit=${FLASH_GOLDEN_COMMIT:-6b3447d}
option=${FLASH_OPTION:-SEQUENCE_OPTION=1}
mkdir -p "$out"
out=$(cd "$out" && pwd)
status=0

# Release 1.0 from its commit, in a clone of its own, so that its flow, sources and build id are
# those of the release. An archive of the tree would take the build id from whatever repository
# the build folder sits in.
release=$out/release-1.0
rm -rf "$release"
if ! git clone --quiet --shared --no-checkout . "$release" ||
   ! git -C "$release" -c advice.detachedHead=false checkout --quiet "$golden_commit"; then
  echo "flash-image: golden build: commit $golden_commit is not in this repository"
  echo "FAIL flash-image: no golden build"
  exit 1
fi
golden_seed=$(cat "$release/flow/seed")
shipped_seed=$(cat flow/seed)
echo "flash-image: golden build: release 1.0 commit $(git -C "$release" rev-parse --short=8 HEAD), GOLDEN=1, seed $golden_seed"
echo "flash-image: shipped build: commit $(git rev-parse --short=8 HEAD)$(git diff --quiet HEAD -- || echo ' with uncommitted changes'), $option, seed $shipped_seed"

# Both builds side by side, with the synthesis that the shipped netlist is compared with
rm -rf "$out/golden" "$out/shipped" "$out/compare"
( cd "$release" && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u GOLDEN \
    make --no-print-directory pnr BUILD="$out/golden" PNR_SEEDS="$golden_seed" GOLDEN=1 ) > "$out/golden.log" 2>&1 &
golden=$!
env -u GOLDEN -u SEQUENCE_OPTION $option make --no-print-directory pnr BUILD="$out/shipped" PNR_SEEDS="$shipped_seed" GOLDEN=0 \
  > "$out/shipped.log" 2>&1 &
shipped=$!
compared="shipped with $option against this tree without the option (SEQUENCE_OPTION=0)"
env -u GOLDEN BUILD="$out/compare" GOLDEN=0 SEQUENCE_OPTION=0 flow/synth.sh > "$out/compare.log" 2>&1 &
compare=$!
wait $golden || { echo "flash-image: golden build failed, see $out/golden.log"; status=1; }
wait $shipped || { echo "flash-image: shipped build failed, see $out/shipped.log"; status=1; }
wait $compare || { echo "flash-image: comparison synthesis failed, see $out/compare.log"; status=1; }

# Clock figures of the two builds
golden_bit=$out/golden/pnr/seed$golden_seed/dso_top.bit
shipped_bit=$out/shipped/pnr/seed$shipped_seed/dso_top.bit
python3 flow/pnr_clocks.py golden "$out/golden/pnr/seed$golden_seed" || status=1
python3 flow/pnr_clocks.py shipped "$out/shipped/pnr/seed$shipped_seed" || status=1

# Netlist comparison
echo "flash-image: netlist compared: $compared"
python3 flow/netlist_same.py "$out/shipped/top/dso_top.json" "$out/compare/top/dso_top.json" > "$out/netlist_same.txt" 2>&1 ||
  status=1
sed 's/^netlist_same: /flash-image: netlist: /' "$out/netlist_same.txt"

# Flash file and its layout check
if [ -f "$golden_bit" ] && [ -f "$shipped_bit" ]; then
  ecpmulti --flashsize 128 --input "$shipped_bit" --golden "$golden_bit" --goldenaddr 0x400000 \
    --input "$golden_bit" --address 0x800000 --output "$out/flash.bin" > "$out/flash.bin.log" 2>&1 || status=1
  python3 scripts/check_flash_image.py "$out/flash.bin" --shipped "$shipped_bit" --golden "$golden_bit" \
    > "$out/layout.txt" 2>&1 || status=1
  sed 's/^check_flash_image: //; s/^/flash-image: layout: /' "$out/layout.txt"

  # The shipped region for a field update, and its replay from the release 1.0 image, for which
  # the golden image stands because no shipped image of release 1.0 is built here
  head -c $((0x400000)) "$out/flash.bin" > "$out/shipped_region.bin"
  python3 scripts/flash_update_replay.py "$out/flash.bin" --old "$out/flash.bin" --old-at 0x400000 \
    > "$out/update.txt" 2>&1 || status=1
  sed 's/^flash_update_replay: //; s/^/flash-image: update: /' "$out/update.txt"
else
  echo "flash-image: layout: not checked, no flash file without both bitstreams"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS flash-image: both builds met every clock, netlist and layout checks passed, $out/flash.bin"
else
  echo "FAIL flash-image: see the lines above"
fi
exit $status
