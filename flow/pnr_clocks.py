#!/usr/bin/env python3
"""Clock figures of one routed seed as flash-image log lines, from the last timing report in its pnr.log."""
import re
import sys
from pathlib import Path

FMAX = re.compile(r"^Info: Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", re.M)
DERIVED = re.compile(r"^Info: +Derived frequency constraint of ([\d.]+) MHz for net (\S+)$", re.M)
LPF = Path(__file__).resolve().parent.parent / "constraints" / "dso.lpf"


def required_frequencies(log_text, lpf=LPF):
    # Every clock must meet the FREQUENCY of its net or port in the constraints, or the constraint
    # that nextpnr derives through a PLL or divider. Any other clock is timed at nextpnr's default
    # and counts as missed.
    required = {}
    text = re.sub(r"#[^\n]*|//[^\n]*", "", Path(lpf).read_text())
    for kind, name, mhz in re.findall(r'FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', text, re.I):
        required[name if kind.upper() == "NET" else f"{name}$TRELLIS_IO_IN"] = float(mhz)
    for mhz, net in DERIVED.findall(log_text):
        required.setdefault(net, float(mhz))
    return required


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

    # A build of another tree (the golden image) is held to this tree's constraints
    required = required_frequencies(text)
    stage = "routed" if routed else "placed only, not routed"
    missed = []
    for clock, (achieved, verdict, constraint) in sorted(clocks.items()):
        target = required.get(clock)
        met = target is not None and (verdict == "PASS" if target == constraint else achieved >= target)
        if target is None:
            note = ", not constrained (nextpnr's default)"
        elif target != constraint:
            note = f", against the {target:.2f} MHz of the constraints"
        else:
            note = ""
        print(f"flash-image: clock {name} {clock}: {achieved:.2f} MHz, constraint {constraint:.2f} MHz, "
              f"{'met' if met else 'missed'} ({stage}){note}")
        if not met:
            missed.append(clock)
    if routed and not missed:
        print(f"flash-image: timing {name}: every clock met on {run.name}")
        return 0
    print(f"flash-image: timing {name}: not met on {run.name}: "
          f"{', '.join(missed) if missed else 'the run did not finish routing'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
