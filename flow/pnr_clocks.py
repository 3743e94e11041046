#!/usr/bin/env python3
"""Clock figures of one routed seed as flash-image log lines, from the last timing report in its pnr.log."""
import re
import sys
from pathlib import Path

FMAX = re.compile(r"^Info: Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", re.M)


def main():
    name, run = sys.argv[1], Path(sys.argv[2])
    log = run / "pnr.log"
    text = log.read_text(errors="replace") if log.is_file() else ""

    # nextpnr reports every clock after placement and again after routing, so the last line of a clock wins
    clocks = {}
    for clock, achieved, verdict, constraint in FMAX.findall(text):
        clocks[clock.replace("$glbnet$", "")] = (float(achieved), verdict, float(constraint))
    routed = "Routing complete" in text
    if not clocks:
        print(f"flash-image: timing {name}: no clock figures in {log}")
        return 1

    stage = "routed" if routed else "placed only, not routed"
    for clock, (achieved, verdict, constraint) in sorted(clocks.items()):
        print(f"flash-image: clock {name} {clock}: {achieved:.2f} MHz, constraint {constraint:.2f} MHz, "
              f"{'met' if verdict == 'PASS' else 'missed'} ({stage})")
    missed = [clock for clock, (_, verdict, _) in sorted(clocks.items()) if verdict != "PASS"]
    if routed and not missed:
        print(f"flash-image: timing {name}: every clock met on {run.name}")
        return 0
    print(f"flash-image: timing {name}: not met on {run.name}: "
          f"{', '.join(missed) if missed else 'the run did not finish routing'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
