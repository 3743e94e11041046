#!/usr/bin/env python3
"""Summary of the recovery loop ooc runs; exits non-zero on a miss or a report it cannot read."""
import re
import sys
from pathlib import Path


def fail(message):
    print(f"loop_summary: {message}", file=sys.stderr)
    sys.exit(1)


out = Path(sys.argv[1])
target = float(sys.argv[2])
seeds = sys.argv[3:]
if not seeds:
    fail("no seeds given")

stat = out / "stat.txt"
if not stat.exists():
    fail(f"{stat} missing")
cells = dict(re.findall(r"^\s+(\d+)\s+(CCU2C|LUT4|TRELLIS_FF|DP16KD|MULT18X18D|PFUMX|L6MUX21)\s*$",
                        stat.read_text(), re.M))
cells = {name: int(count) for count, name in cells.items()}
if "LUT4" not in cells or "TRELLIS_FF" not in cells:
    fail("no LUT4 or TRELLIS_FF count in the synthesis statistics")
ccu2c = cells.get("CCU2C", 0)
print(f"synthesis: LUT4 {cells['LUT4']}, CCU2C {ccu2c} (LUT4 equivalent {cells['LUT4'] + 2 * ccu2c}), "
      f"FF {cells['TRELLIS_FF']}, EBR {cells.get('DP16KD', 0)}, DSP {cells.get('MULT18X18D', 0)}")

missed = False
for seed in seeds:
    log = out / f"nextpnr-{seed}.log"
    if not log.exists():
        fail(f"{log} missing")
    text = log.read_text()
    if "Routing complete." not in text:
        fail(f"{log}: routing did not complete")
    comb = re.search(r"TRELLIS_COMB:\s+(\d+)/", text)
    ff = re.search(r"TRELLIS_FF:\s+(\d+)/", text)
    text = text.split("Routing complete.")[-1]
    found = re.findall(r"Max frequency for clock\s+'clk': ([\d.]+) MHz", text)
    if not found or not comb or not ff:
        fail(f"{log} has no final Fmax or utilisation")
    fmax = float(found[-1])
    report = text.split("Critical path report for clock 'clk'")[-1]
    sources = re.findall(r"Source (\S+)", report)
    sinks = re.findall(r"Sink (\S+)", report)
    split = re.search(r"([\d.]+) ns logic, ([\d.]+) ns routing", report)
    if not sources or not sinks or not split:
        fail(f"{log} has no critical path report")
    ok = fmax >= target
    missed |= not ok
    print(f"seed {seed}: Fmax {fmax:.2f} MHz ({'meets' if ok else 'MISSES'} {target:g}), "
          f"COMB {comb.group(1)}, FF {ff.group(1)}")
    print(f"  worst path {sources[0]} -> {sinks[-1]}, "
          f"{split.group(1)} ns logic, {split.group(2)} ns routing")

sys.exit(1 if missed else 0)
