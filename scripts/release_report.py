#!/usr/bin/env python3
"""Write the release report from the step logs of make release; exit 1 unless every step passed.

Usage: release_report.py [--release VERSION] RELEASE_DIR STEP...

Each step left STEP.log and STEP.status ("exit-status seconds") in RELEASE_DIR.
A step without a status, a missing make target or a missing command counts
as "could not run", and a step whose log gives none of its figures as "no
figures"; either fails the release as a failed step does.
"""

import argparse
import re
import sys
from pathlib import Path

# The arbiter's bound on READ_WAIT_MAX in clocks (SDRAM controller, read priority)
READ_WAIT_BOUND = 82

NOT_RUN = re.compile(r"No rule to make target|command not found|: not found$|No such file or directory: '?(yosys|nextpnr)",
                     re.M)


def lines(text, pattern):
    return [line.strip() for line in re.findall(pattern, text, re.M)]


def clock_ranges(text):
    # Clock table of flow/pnr_summary.py: | clock | constraint | seed ... |
    ranges = []
    table = re.search(r"^\| Clock \|.*\n\|[-|]+\|\n((?:\|.*\|\n?)*)", text, re.M)
    for row in re.findall(r"^\| (\S+) \| ([\d.]+) \|(.*)\|$", table[1] if table else "", re.M):
        clock, target, cells = row
        values = [float(v) for v in re.findall(r"[\d.]+", cells)]
        if values:
            ranges.append(f"`{clock}` {min(values):.1f} to {max(values):.1f} MHz (target {float(target):.1f})")
    return ranges


def figures(step, text):
    if step == "tools":
        missing = lines(text, r"^tool (\S+): missing$")
        versions = lines(text, r"^version [^:]+: (.+)$")
        return (["missing: " + ", ".join(missing)] if missing else []) + versions
    if step == "pnr":
        found = lines(text, r"^(Release criterion: .*)$")
        found += lines(text, r"^(Seeds routed: .*)$") + lines(text, r"^(Wall time: .*)$")
        # One row per seed: clocks, least margin, hold violations, crossing check, budgets
        for seed, clocks, least, holds, crossings, budgets in re.findall(
                r"^\| (\d+) \| (met|missed|failed) \| ([^|]*) \| ([^|]*) \| ([^|]*) \| ([^|]*) \|$", text, re.M):
            if clocks == "failed":
                found.append(f"seed {seed} failed: {least.strip()}")
            else:
                found.append(f"seed {seed}: every clock {clocks}, least margin {least.strip()}, "
                             f"{holds.strip()} hold violations, {crossings.strip()}, {budgets.strip()}")
        found += clock_ranges(text)
        return found
    if step == "rate-run":
        # The bench's lines start with the simulated time
        wait = [f"READ_WAIT_MAX {n} clocks against {READ_WAIT_BOUND}"
                for n in re.findall(r"^[\d. ]*us +SDRAM: .*READ_WAIT_MAX (\d+)", text, re.M)]
        return (lines(text, r"^[\d. ]*us +(full rate: (?:\d+ records|window) .*)$")
                + lines(text, r"^[\d. ]*us +(SDRAM: .*)$") + wait + lines(text, r"^((?:PASS|FAIL)\b.*)$")[-3:])
    if step == "flash-image":
        # Both builds' clocks, the netlist comparison, the layout check and the update replay
        found = lines(text, r"^flash-image: ((?:golden|shipped) build: .*)$")
        found += lines(text, r"^flash-image: (timing .*)$")
        found += [f"{build} {clock} {mhz} MHz {verdict}" for build, clock, mhz, verdict in re.findall(
            r"^flash-image: clock (\S+) (clk_sys|clk_trig): ([\d.]+) MHz, constraint [\d.]+ MHz, (\w+)", text, re.M)]
        found += lines(text, r"^flash-image: (netlist(?: compared)?: .*)$")
        found += lines(text, r"^flash-image: layout: ((?:layout of |\d+ failures in |not checked).*)$")
        found += lines(text, r"^flash-image: layout: (FAIL .*)$")[:3]
        found += lines(text, r"^flash-image: update: (\d+ stops: .*)$")
        found += lines(text, r"^flash-image: update: ((?:PASS|FAIL) flash_update_replay.*)$")
        return found + lines(text, r"^((?:PASS|FAIL) flash-image\b.*)$")
    if step == "frozen":
        return lines(text, r"^(frozen: (?:PASS|FAIL).*)$") + lines(text, r"^(frozen: differs: .*)$")[:3]
    if step in ("netlist-smoke", "fourstate"):
        # The run on the design first; the planted run's failures are expected and only its verdict is shown
        clean = re.split(r"plant_lut\.py|FOURSTATE_PLANT", text, maxsplit=1)[0]
        return (lines(clean, r"^(netlist (?:pins|TDO): .*)$") + lines(clean, r"^(summary: \d.*)$")[:2]
                + lines(clean, r"^(PASS\b.*)$")[:1] + lines(clean, r"^(FAIL\b.*)$")[:3]
                + lines(text, r"^((?:PASS|FAIL): the .*)$"))
    if step == "test":
        return (lines(text, r"^(checks: \d+ passed, \d+ failed)$") + lines(text, r"^(known misses: \d+)$")
                + lines(text, r"^FAIL  (\S+)")[:10])
    if step == "area":
        found = []
        total = re.search(r"^\| Total \|.*$", text, re.M)
        if total:
            cells = [c.strip() for c in total.group(0).strip("|").split("|")]
            found.append(f"LUT4 {cells[8]}, FF {cells[5]}, EBR {cells[6]}, multipliers {cells[7]} "
                         f"(estimate {cells[9]})")
        for channel, luts, base, limit, ffs, ff_base, ff_limit in re.findall(
                r"^\| (\d) \| ([\d,]+) \| ([\d,]+) \| ([\d,]+) \| ([\d,]+) \| ([\d,]+) \| ([\d,]+) \|", text, re.M):
            found.append(f"compare and qualifier {channel}: LUT4 {luts} (release 1.0 {base}, limit {limit}), "
                         f"FF {ffs} ({ff_base}, {ff_limit})")
        return found + lines(text, r"^(area gate: .*)$")
    found = lines(text, r"^((?:PASS|FAIL)\b.*)$")
    return found[-6:]


def limits(step, text):
    # Targets that the report checks again on the step's own figures
    missed = []
    if step == "rate-run":
        rates = re.findall(r"([\d.]+) records/s over Ethernet \(target (\d+)\)", text)
        missed += [f"{rate} records/s below {target}" for rate, target in rates if float(rate) < float(target)]
        missed += [f"READ_WAIT_MAX {n} above {READ_WAIT_BOUND}" for n in re.findall(r"READ_WAIT_MAX (\d+)", text)
                   if int(n) > READ_WAIT_BOUND]
        if not rates:
            missed.append("no records/s figure")
    if step == "coverage":
        values = re.findall(r"line coverage ([\d.]+) %", text)
        missed += [f"line coverage {value} % below 90 %" for value in values if float(value) < 90.0]
        if not values:
            missed.append("no line coverage figure")
    return missed


def verdict(step, status_file, text):
    if not status_file.is_file():
        return "could not run", None
    code, seconds = status_file.read_text().split()[:2]
    # make pnr fails when any seed misses; the release asks for the committed seed and one other
    if step == "pnr" and code != "127" and not NOT_RUN.search(text):
        return ("pass" if re.search(r"^Release criterion: met:", text, re.M) else "fail"), int(seconds)
    if code == "0":
        if step == "pnr" and not re.search(r"^Seeds routed: (\d+) of \1\.$", text, re.M):
            return "fail", int(seconds)
        return "pass", int(seconds)
    if code == "127" or NOT_RUN.search(text) or (step == "tools" and "missing" in text):
        return "could not run", int(seconds)
    return "fail", int(seconds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="1.3")
    parser.add_argument("out", type=Path)
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()
    out, steps = args.out, args.steps
    commit = (out / "commit").read_text().strip() if (out / "commit").is_file() else "unknown"
    changes = (out / "changes").read_text().strip() if (out / "changes").is_file() else ""
    start = int((out / "start").read_text()) if (out / "start").is_file() else None
    end = int((out / "end").read_text()) if (out / "end").is_file() else None

    rows, bad = [], 0
    for step in steps:
        log = out / f"{step}.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        result, seconds = verdict(step, out / f"{step}.status", text)
        found = figures(step, text)
        if seconds is None:
            found = ["no status written"]
        elif result == "pass" and not found:
            # A step passes only with the figures that show it
            result = "no figures"
        missed = limits(step, text)
        if result == "pass" and missed:
            result = "fail"
        found += missed
        if result != "pass":
            bad += 1
            if not found:
                found = [line.strip() for line in text.strip().splitlines()[-3:]] or ["no log"]
        shown = "-" if seconds is None else f"{seconds:,} s"
        rows.append(f"| {step} | {result} | {shown} | {'; '.join(found).replace('|', '/')} |")

    print(f"# Release {args.release} run (generated by scripts/release_report.py)\n")
    tree = f"commit {commit}" + (" with uncommitted changes" if changes else "")
    wall = f"{end - start:,} s" if start is not None and end is not None else "not recorded"
    print(f"`make release` on {tree}, wall time {wall}.\n")
    if bad:
        print(f"Result: {bad} of {len(steps)} steps did not pass.\n")
    else:
        print("Result: every step passed.\n")
    print("| Step | Result | Time | Figures |\n|---|---|---|---|")
    print("\n".join(rows))
    if changes:
        print("\nFiles changed against the commit:\n")
        print("\n".join(f"    {line}" for line in changes.splitlines()))
    print("\nA step is `make STEP` with the release's build folder; its log is STEP.log there.")
    print("A step that left no status, or whose target or tool was missing, could not run,")
    print("and it fails the release as a failed step does, as does a step whose log gives")
    print("none of its figures.")
    print("\n## Needs from a clean checkout\n")
    print("Every step builds what it uses from the sources, so no build folder is needed. The")
    print("tools of the tools step must be on the path (they come with the machine image, and")
    print("`.ci/run` installs `rumur` and the Python `docutils` where they are missing). The")
    print("place and route of four seeds and the two of the flash image run on two threads each.")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
