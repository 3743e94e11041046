#!/usr/bin/env python3
"""Write the release report from the step logs of make release; exit 1 unless every step passed.

Usage: release_report.py RELEASE_DIR STEP...

Each step left STEP.log and STEP.status ("exit-status seconds") in RELEASE_DIR.
A step without a status, a missing make target or a missing command counts
as "could not run", which fails the release as a failed step does.
"""

import re
import sys
from pathlib import Path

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
        found += clock_ranges(text)
        crossings = lines(text, r"^\| \d+ \| crossings: .*?(\d+|not run) failures")
        crossings += ["not run"] * len(lines(text, r"^\| \d+ \| crossings: not run"))
        if crossings:
            found.append("crossing check failures per routed seed: " + ", ".join(crossings))
        found += lines(text, r"^(Seed \d+ failed: .*)$")
        return found
    if step == "rate-run":
        # The bench's lines start with the simulated time
        return (lines(text, r"^[\d. ]*us +(full rate: (?:\d+ records|window) .*)$")
                + lines(text, r"^[\d. ]*us +(SDRAM: .*)$") + lines(text, r"^((?:PASS|FAIL)\b.*)$")[-3:])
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
        total = re.search(r"^\| Total \|.*$", text, re.M)
        if total:
            cells = [c.strip() for c in total.group(0).strip("|").split("|")]
            return [f"LUT4 {cells[8]}, FF {cells[5]}, EBR {cells[6]}, multipliers {cells[7]} "
                    f"(estimate {cells[9]})"]
        return []
    found = lines(text, r"^((?:PASS|FAIL)\b.*)$")
    return found[-6:]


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
    out = Path(sys.argv[1])
    steps = sys.argv[2:]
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
        if result != "pass":
            bad += 1
            if not found:
                found = [line.strip() for line in text.strip().splitlines()[-3:]] or ["no log"]
        shown = "-" if seconds is None else f"{seconds:,} s"
        rows.append(f"| {step} | {result} | {shown} | {'; '.join(found).replace('|', '/')} |")

    print("# Release 1.0 run (generated by scripts/release_report.py)\n")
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
    print("and it fails the release as a failed step does.")
    print("\n## Needs from a clean checkout\n")
    print("Every step builds what it uses from the sources, so no build folder is needed. The")
    print("tools of the tools step must be on the path (they come with the machine image, and")
    print("`.ci/run` installs `rumur` and the Python `docutils` where they are missing). The")
    print("place and route of four seeds and the two of the flash image run on two threads each.")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
