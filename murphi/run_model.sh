#!/usr/bin/env bash
# Checks one Murphi model with rumur, or shows that a broken variant of it fails.
#   run_model.sh [--set CONST=VALUE]... [--expect-fail TEXT] NAME MODEL OUTDIR
set -u

settings=()
expect=""
while [ $# -gt 0 ]; do
  case "$1" in
    --set) settings+=("$2"); shift 2 ;;
    --expect-fail) expect="$2"; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "usage: $0 [--set CONST=VALUE]... [--expect-fail TEXT] NAME MODEL OUTDIR" >&2
  exit 2
fi
name=$1 model=$2 outdir=$3
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIMEOUT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "$name: FAIL, $tool not found (apt package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$outdir" || exit 1

# Model copy with the constants changed
source="$outdir/$name.m"
cp "$model" "$source" || exit 1
for setting in "${settings[@]}"; do
  const=${setting%%=*}
  value=${setting#*=}
  count=$(grep -cE "^  $const: [^;]+;" "$source")
  if [ "$count" -ne 1 ]; then
    echo "$name: FAIL, constant $const found $count times in $model" >&2
    exit 1
  fi
  sed -i -E "s/^  $const: [^;]+;/  $const: $value;/" "$source"
done

# Generate, compile, run
if ! rumur --quiet --threads "$threads" --output "$outdir/$name.c" "$source"; then
  echo "$name: FAIL, rumur did not generate the verifier" >&2
  exit 1
fi
if ! cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread; then
  echo "$name: FAIL, verifier did not compile" >&2
  exit 1
fi
log="$outdir/$name.log"
timeout "$limit" "$outdir/$name" >"$log" 2>&1
status=$?

if [ $status -eq 124 ]; then
  echo "$name: FAIL, not finished in $limit s" >&2
  exit 1
fi
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9.]+s\.' "$log" | tail -n 1 | sed -E 's/^[[:space:]]+//')
if [ -z "$summary" ]; then
  echo "$name: FAIL, no state count in $log (exit $status)" >&2
  exit 1
fi

if [ -z "$expect" ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found\.' "$log" || grep -q 'not hit' "$log"; then
    echo "$name: FAIL, $summary" >&2
    grep -A 3 'error trace for' "$log" | sed 's/^/    /' >&2
    grep 'not hit' "$log" | sed 's/^/    /' >&2
    exit 1
  fi
  covers=$(grep -c 'cover ".*" hit' "$log")
  echo "$name: pass, $summary, $covers covers hit"
else
  found=$(grep -A 2 'error trace for' "$log" | sed -n 3p | sed -E 's/^[[:space:]]+//')
  if [ $status -eq 0 ] || [ -z "$found" ]; then
    echo "$name: FAIL, broken variant not caught ($summary)" >&2
    exit 1
  fi
  case "$found" in
    *"$expect"*) ;;
    *)
      echo "$name: FAIL, caught by '$found' instead of '$expect'" >&2
      exit 1 ;;
  esac
  steps=$(grep -cE '^Rule ".*fired\.$' "$log")
  echo "$name: caught, $found, trace of $steps rules, $summary"
fi
