#!/usr/bin/env python3
"""Stop a nextpnr run whose router2 overuse has turned and grown, and record that it diverged."""

import os
import re
import signal
import sys
import time
from pathlib import Path

# Overuse that has doubled from its lowest value, at least 15 iterations after
# it, has never come back down in our runs (runs/pnr-full.md, third round).
GROWTH = 2.0
PATIENCE = 15
# A doubling at a low overuse is not divergence: one placement of the fifth
# round went from 117 to 237 and was stopped, while the same placement with
# the congestion weight raised more slowly reached zero at iteration 215. The
# overuse has to grow by this much as well.
FLOOR = 1000


def descendants(pid):
    children = {}
    for entry in Path("/proc").iterdir():
        if entry.name.isdigit():
            try:
                fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
                children.setdefault(int(fields[1]), []).append(int(entry.name))
            except (OSError, IndexError, ValueError):
                pass
    found, stack = [], [pid]
    while stack:
        for child in children.get(stack.pop(), []):
            found.append(child)
            stack.append(child)
    return found


def main():
    log, pid, verdict = Path(sys.argv[1]), int(sys.argv[2]), Path(sys.argv[3])
    while True:
        time.sleep(30)
        try:
            os.kill(pid, 0)
        except OSError:
            return
        text = log.read_text(errors="replace") if log.is_file() else ""
        history = [(int(i), int(o)) for i, o in re.findall(r"iter=(\d+) .*? overuse=(\d+)", text)]
        if not history:
            continue
        best_iter, best = min(history, key=lambda h: (h[1], h[0]))
        last_iter, last = history[-1]
        if (best > 0 and last >= GROWTH * best and last - best >= FLOOR
                and last_iter - best_iter >= PATIENCE):
            verdict.write_text(f"router2 diverged: overuse {best} at iteration {best_iter}, "
                               f"{last} at {last_iter}\n")
            for process in [pid] + descendants(pid):
                try:
                    os.kill(process, signal.SIGTERM)
                except OSError:
                    pass
            return


if __name__ == "__main__":
    main()
