#!/usr/bin/env bash
# Netlist bench on one case: the case must pass, the control pins and TDO of the netlist
# and the RTL copy must agree, and the pins must have been compared at all.
# Usage: run_case.sh BENCH CASE LIMIT_US LOG
set -u
bench=$1 case=$2 limit=$3 log=$4
mkdir -p "$(dirname "$log")"

start=$(date +%s)
timeout 3600 nice -n 10 "$bench" --case "$case" --limit-us "$limit" > "$log" 2>&1
status=$?
echo "netlist run: exit $status after $(( $(date +%s) - start )) s"
grep -E '^(FAIL|PASS|summary|netlist)' "$log" | head -40

[ $status -eq 0 ] || exit 1
grep -q '^PASS' "$log" || exit 1
grep -Eq '^netlist pins: [1-9][0-9]* system clocks compared, 0 differ' "$log" || exit 1
grep -q '^netlist TDO: 0 bits differ' "$log" || exit 1
