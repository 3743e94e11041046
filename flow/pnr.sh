#!/usr/bin/env bash
# Place and route dso_top on the whole device with the frozen pins, one run per seed side by side, then pack.
set -euo pipefail
cd "$(dirname "$0")/.."

seeds=${SEEDS:-$(cat flow/seed)}
out=${PNR_OUT:-${BUILD:-build}/pnr}
placer=${PNR_PLACER:-static}
# router1 routed all four placements of run r19 and three of four of run r21,
# where router2 diverged on every one (seventh round of runs/pnr-full.md).
# PNR_ROUTER=router2 runs router2 for its congestion maps.
router=${PNR_ROUTER:-router1}
limit=${PNR_TIMEOUT:-4h}
mkdir -p "$out"

script_start=$(date +%s)

# NETLIST places a netlist synthesized earlier, for runs that change only the
# place-and-route settings
if [ -n "${NETLIST:-}" ]; then
  netlist=$NETLIST
else
  flow/synth.sh
  netlist=${BUILD:-build}/top/dso_top.json
fi

# A release run fails on any timing miss. PNR_DIAGNOSE=1 lets nextpnr finish and
# write its reports on a miss; the summary still fails the run.
diagnose=()
[ "${PNR_DIAGNOSE:-0}" = 1 ] && diagnose=(--timing-allow-fail)

# PNR_SETTINGS sets nextpnr settings that have no option, in the netlist.
# router2 keeps each net inside its bounding box plus a margin, 3 tiles by
# default. The congestion at the centre of the die is wider than that, so
# nets that cross it could not go round it and the overuse grew again after
# about 20 iterations. With 9 tiles the same placement fell to about 120
# and stalled there; with the congestion weight also raised by 1.5 rather
# than 2 per iteration it kept falling (fifth round of runs/pnr-full.md).
PNR_SETTINGS=${PNR_SETTINGS-router2/bbMargin/x=9 router2/bbMargin/y=9 router2/currCongWeightMult=1.5}
if [ -n "${PNR_SETTINGS}" ]; then
  python3 flow/pnr_settings.py "$netlist" "$out/netlist.json" ${PNR_SETTINGS}
  netlist=$out/netlist.json
fi

# PNR_OPTIONS adds nextpnr options for a trial run
read -r -a options <<< "${PNR_OPTIONS:-}"

seeds_start=$(date +%s)
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  rm -f "$out/seed$seed"/{status,stopped,crossings.json,paths.json,clocks.json,placement.json} "$out/seed$seed"/heat*
  ( status=0
    DSO_CROSSINGS="$out/seed$seed/crossings.json" DSO_PATHS="$out/seed$seed/paths.json" DSO_CLOCKS="$out/seed$seed/clocks.json" DSO_PLACEMENT="$out/seed$seed/placement.json" /usr/bin/time -f "%e s, %M KB" -o "$out/seed$seed/time.txt" \
      timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
        --json "$netlist" --lpf constraints/dso.lpf --pre-pack flow/regions.py \
        --placer "$placer" --threads 2 --router "$router" --seed "$seed" "${diagnose[@]}" "${options[@]}" \
        --router2-heatmap "$out/seed$seed/heat" --pre-route flow/reset_stages.py --pre-route flow/placement_dump.py \
        --post-route flow/post_route.py \
        --textcfg "$out/seed$seed/dso_top.config" --report "$out/seed$seed/report.json" \
        --write "$out/seed$seed/routed.json" --log "$out/seed$seed/pnr.log" --quiet \
        > "$out/seed$seed/stdout.txt" 2>&1 &
    pnr=$!
    # The watch stops router2 when its overuse grows and router1 when its
    # remaining arc count stops falling. PNR_WATCH=0 lets either run on to the
    # time limit, to see whether a run that the watch would stop recovers.
    [ "${PNR_WATCH:-1}" = 1 ] && python3 flow/router_watch.py "$out/seed$seed/pnr.log" "$pnr" "$out/seed$seed/stopped" &
    wait "$pnr" || status=$?
    echo "$status" > "$out/seed$seed/status" ) &
done
wait
printf '%s\n' "$(( seeds_start - script_start ))" "$(( $(date +%s) - seeds_start ))" > "$out/wall.txt"

status=0
for seed in $seeds; do
  if [ "$(cat "$out/seed$seed/status" 2>/dev/null)" != 0 ]; then
    echo "pnr: seed $seed failed, see $out/seed$seed/pnr.log" >&2
    cat "$out/seed$seed/stopped" 2>/dev/null || true
    if [ -f "$out/seed$seed/placement.json" ]; then
      # router1 writes no congestion maps
      if compgen -G "$out/seed$seed/heat*" > /dev/null; then
        python3 flow/hotspots.py "$out/seed$seed" > "$out/seed$seed/hotspots.md"
      fi
      python3 flow/place_paths.py "$out/seed$seed/placement.json" --clock '$glbnet$clk_trig:16' \
        --clock '$glbnet$clk_sys:8' > "$out/seed$seed/paths.md"
    fi
    status=1
    continue
  fi
  python3 flow/crossings.py "$out/seed$seed/crossings.json" "$out/seed$seed/report.json" \
    > "$out/seed$seed/crossings.md" || status=1
  python3 flow/paths_report.py "$out/seed$seed/paths.json" "$out/seed$seed/report.json" \
    --clock '$glbnet$clk_sys' --clock '$glbnet$clk_trig' --clock '$glbnet$clk_eth_rx' \
    > "$out/seed$seed/routed_paths.md" || status=1
  python3 flow/budgets.py "$out/seed$seed/report.json" "$out/seed$seed/routed.json" "$out/seed$seed/clocks.json" \
    > "$out/seed$seed/budgets.md" || status=1
  ecppack --compress "$out/seed$seed/dso_top.config" "$out/seed$seed/dso_top.bit"
  python3 flow/placement_png.py "$out/seed$seed/routed.json" "$out/seed$seed/placement.png"
done

python3 flow/pnr_summary.py "$out" $seeds > "$out/summary.md" || status=1
cat "$out/summary.md"
exit $status
