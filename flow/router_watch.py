#!/usr/bin/env python3
"""Stop a nextpnr run whose router has stopped making progress; --replay applies the rules to a written log."""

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

# Router1 prints a line every 1,000 routed arcs. On the seeds of the seventh
# round that were stopped by hand such a line took 100 to 340 s, with 16,000
# to 253,000 arcs left, so their remaining count could fall by 6,000 arcs in
# 10 minutes at the most. The four seeds of run r25 all converged, and the
# least any of them gained in 10 minutes with more than 6,000 arcs left was
# 19,202. Seed 3 of r25 gained only 6,200 in one 5-minute window, at 16,000
# arcs left, so a shorter window would have stopped a seed that converged.
# A seed with fewer than 6,000 arcs left is not stopped, because there the
# rule cannot tell a slow finish from a stall, and the time limit still ends it.
STALL_WINDOW = 600
STALL_GAIN = 6000

ROUTER1_LINE = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|", re.M)
ROUTER2_LINE = re.compile(r"iter=(\d+) .*? overuse=(\d+)")


def router2_diverged(text):
    history = [(int(i), int(o)) for i, o in ROUTER2_LINE.findall(text)]
    if not history:
        return None
    best_iter, best = min(history, key=lambda h: (h[1], h[0]))
    last_iter, last = history[-1]
    if (best > 0 and last >= GROWTH * best and last - best >= FLOOR
            and last_iter - best_iter >= PATIENCE):
        return f"router2 diverged: overuse {best} at iteration {best_iter}, {last} at {last_iter}"
    return None


def router1_stalled(text, share=1.0):
    # iteration, remaining arcs, router time in seconds. The router's time is wall
    # time, so a live watch scales it by the share of a core that nextpnr has had:
    # on a loaded machine the window then holds as much routing work as on a free one.
    history = [(int(i), int(r), float(t) * share) for i, r, t in ROUTER1_LINE.findall(text)]
    if not history or "Routing complete" in text:
        return None
    now = history[-1][2]
    if now < STALL_WINDOW:
        return None

    # Best remaining count before the window against the best since, so that a
    # burst of rip-ups inside the window does not count against the run
    earlier = [r for _, r, t in history if t <= now - STALL_WINDOW]
    if not earlier:
        return None
    before = min(earlier)
    lowest = min(r for _, r, _ in history)
    gained = before - lowest
    if gained < STALL_GAIN and lowest > STALL_GAIN:
        iteration, left, _ = history[-1]
        return (f"router1 stalled: {gained} arcs gained in the last {STALL_WINDOW // 60} minutes of routing "
                f"at a {share:.2f} share of a core, {left} arcs left after {iteration} routed arcs and "
                f"{now:.0f} s of routing")
    return None


def stopped(text, share=1.0):
    return router2_diverged(text) or router1_stalled(text, share)


def core_share(pids):
    # CPU time over elapsed time of the busiest process, from /proc
    ticks = os.sysconf("SC_CLK_TCK")
    uptime = float(Path("/proc/uptime").read_text().split()[0])
    best = None
    for pid in pids:
        try:
            fields = Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        used = (int(fields[11]) + int(fields[12])) / ticks
        elapsed = uptime - int(fields[19]) / ticks
        if elapsed > 60:
            share = used / elapsed
            best = share if best is None else max(best, share)
    return 1.0 if best is None else min(1.0, max(0.05, best))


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


def replay(log):
    # Apply the rules after every progress line, as the live watch would
    text = log.read_text(errors="replace")
    lines = text.splitlines(keepends=True)
    seen = []
    routed = False
    for line in lines:
        seen.append(line)
        if ROUTER1_LINE.match(line) or ROUTER2_LINE.search(line):
            routed = True
            verdict = stopped("".join(seen))
            if verdict:
                print(f"{log}: stopped, {verdict}")
                return 1
    if not routed:
        print(f"{log}: no router progress lines")
        return 2
    print(f"{log}: not stopped")
    return 0


def main():
    if sys.argv[1] == "--replay":
        sys.exit(max(replay(Path(name)) for name in sys.argv[2:]))

    log, pid, verdict_file = Path(sys.argv[1]), int(sys.argv[2]), Path(sys.argv[3])
    poll = float(os.environ.get("ROUTER_WATCH_POLL", "30"))
    start = time.time()
    while True:
        time.sleep(poll)
        try:
            os.kill(pid, 0)
        except OSError:
            return
        text = log.read_text(errors="replace") if log.is_file() else ""
        verdict = stopped(text, core_share([pid] + descendants(pid)))
        if verdict:
            verdict_file.write_text(f"{verdict}, stopped {time.time() - start:.0f} s after the start\n")
            for process in [pid] + descendants(pid):
                try:
                    os.kill(process, signal.SIGTERM)
                except OSError:
                    pass
            return


if __name__ == "__main__":
    main()
