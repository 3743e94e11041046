#!/usr/bin/env python3
"""Plants every live fault of tests/mutants.tsv in its own copy of the tree and runs its checks there."""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

import operators
import table

REPO = Path(__file__).resolve().parent.parent.parent

REASON = re.compile(r"^(FAIL|%Error|%Warning|ERROR|Error|pin check:|Latch inferred|make: \*\*\*)|error:|Assertion")


class CannotRun(Exception):
    pass


def tree_files(excluded):
    """Tracked files and untracked ones that git does not ignore, as in a checkout with local work."""
    try:
        listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                                 cwd=REPO, capture_output=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as e:
        raise CannotRun(f"git ls-files failed: {e}")
    files = []
    for name in sorted(set(listing.decode().split("\0"))):
        path = REPO / name
        if not name or not (path.is_file() or path.is_symlink()):
            continue
        if any(path.resolve().is_relative_to(root) for root in excluded):
            continue
        files.append(name)
    return files


def copy_tree(files, destination):
    if destination.exists():
        shutil.rmtree(destination)
    for name in files:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(REPO / name, target, follow_symlinks=False)


def mutate(row):
    """Text of the row's file with the fault in place, or raises CannotRun with the reason."""
    path = REPO / row["file"]
    if not path.is_file():
        raise CannotRun(f"{row['file']} does not exist")
    if operators.KINDS.get(row["operator"]) is None:
        raise CannotRun(f"unknown operator {row['operator']}")
    if operators.kind_of(row["file"]) != operators.KINDS[row["operator"]]:
        raise CannotRun(f"operator {row['operator']} does not apply to {row['file']}")
    if row["replacement"] == row["anchor"]:
        raise CannotRun("the replacement does not change the line")
    text = path.read_text()
    lines = text.splitlines(keepends=True)
    index, reason = table.locate([line.rstrip("\n") for line in lines], row["anchor"], row["before"], row["after"])
    if index is None:
        raise CannotRun(reason)
    ending = lines[index][len(lines[index].rstrip("\r\n")):]
    new_line = table.splice(lines[index].rstrip("\r\n"), row["anchor"], row["replacement"])
    if table.normalize(new_line) != row["replacement"]:
        raise CannotRun("the spliced line differs from the replacement")
    lines[index] = new_line + ending
    return "".join(lines), index + 1


def where_else(anchor, files):
    """Other files that hold the anchor line, as a hint for a row whose line moved."""
    found = []
    for name in files:
        try:
            text = (REPO / name).read_text()
        except (UnicodeDecodeError, OSError):
            continue
        if any(table.normalize(line) == anchor for line in text.splitlines()):
            found.append(name)
    return found


def run_check(tree, check, log, timeout):
    env = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    env["BUILD"] = "build"
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(["make", "--no-print-directory", f"check-{check}", "BUILD=build"],
                                   cwd=tree, env=env, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            status = "timeout"
    return status, time.monotonic() - start


def reason_of(log):
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in lines:
        if REASON.search(line):
            return " ".join(line.split())[:110]
    return " ".join(lines[-1].split())[:110] if lines else "no output"


def run_row(row, files, out, timeout, keep):
    folder = out / row["id"]
    text, line_number = row["mutated"]
    copy_tree(files, folder / "tree")
    (folder / "tree" / row["file"]).write_text(text)
    results = []
    for check in row["checks"].split():
        log = folder / f"{check}.log"
        status, seconds = run_check(folder / "tree", check, log, timeout)
        results.append((check, status, seconds))
        # A check stopped by the time limit has not decided, so the row fails until it is looked at
        if status == "timeout":
            return {"id": row["id"], "result": "TIMED OUT", "check": check, "line": line_number,
                    "reason": f"check-{check} stopped after {timeout} s", "runs": results}
        if status != 0:
            if not keep:
                shutil.rmtree(folder / "tree" / "build", ignore_errors=True)
            return {"id": row["id"], "result": "caught", "check": check, "line": line_number,
                    "reason": reason_of(log), "runs": results}
    return {"id": row["id"], "result": "SURVIVED", "check": "", "line": line_number, "reason": "", "runs": results}


def run_control(check, files, out, timeout, keep):
    folder = out / "control" / check
    copy_tree(files, folder / "tree")
    log = folder / "check.log"
    status, seconds = run_check(folder / "tree", check, log, timeout)
    if status == 0 and not keep:
        shutil.rmtree(folder / "tree" / "build", ignore_errors=True)
    return {"check": check, "passed": status == 0, "seconds": seconds,
            "reason": "" if status == 0 else ("time-out" if status == "timeout" else reason_of(log))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=REPO / "tests" / "mutants.tsv")
    parser.add_argument("--out", type=Path, required=True, help="work folder, normally $(BUILD)/mutants")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one check")
    parser.add_argument("--keep", action="store_true",
                        help="keep the build outputs of every copy; by default only failed controls and survivors keep them")
    parser.add_argument("--only", default="", help="comma-separated row ids, for a partial run by hand")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        rows = table.read(args.table)
    except (table.TableError, OSError) as e:
        print(f"check-mutants: cannot run: {e}")
        return 2
    live = [r for r in rows if r["status"] == "live"]
    if args.only:
        wanted = set(args.only.split(","))
        live = [r for r in live if r["id"] in wanted]
    else:
        kinds = [operators.kind_of(r["file"]) for r in live]
        if len(live) < 3 or not {"constraints", "flow"} & set(kinds):
            print(f"check-mutants: {len(live)} live rows; at least three are needed, "
                  "one of them in constraints or flow settings")
            return 1

    out = args.out.resolve()
    build = Path(os.environ.get("BUILD", "build"))
    excluded = {out, (REPO / build).resolve() if not build.is_absolute() else build.resolve()}
    try:
        files = tree_files(excluded)
    except CannotRun as e:
        print(f"check-mutants: cannot run: {e}")
        return 2

    # Find every row's line before anything runs
    attention = []
    for row in live:
        try:
            row["mutated"] = mutate(row)
        except (CannotRun, table.TableError, OSError, UnicodeDecodeError) as e:
            hint = ""
            if "not found" in str(e) or "does not exist" in str(e):
                others = [f for f in where_else(row["anchor"], files) if f != row["file"]]
                hint = f" (the anchor is in {', '.join(others)})" if others else ""
            attention.append(f"{row['id']} {row['file']}: {e}{hint}")
    runnable = [r for r in live if "mutated" in r]

    # Controls run only for checks that caught a row, since a survivor needs none, and a
    # row's list can hold every top-level case. Each starts as soon as its first catch is in.
    out.mkdir(parents=True, exist_ok=True)
    control_jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        row_jobs = [pool.submit(run_row, row, files, out, args.timeout, args.keep) for row in runnable]
        row_results = []
        for job in concurrent.futures.as_completed(row_jobs):
            result = job.result()
            row_results.append(result)
            if result["result"] == "caught" and result["check"] not in control_jobs:
                control_jobs[result["check"]] = pool.submit(run_control, result["check"], files, out,
                                                            args.timeout, args.keep)
        control_results = [control_jobs[check].result() for check in sorted(control_jobs)]
    order = [r["id"] for r in runnable]
    row_results.sort(key=lambda r: order.index(r["id"]))

    print("control (unmutated copy)")
    for result in control_results:
        state = "pass" if result["passed"] else "FAIL"
        print(f"  {state:5} check-{result['check']:22} {result['seconds']:6.1f} s  {result['reason']}")
    print("rows")
    by_id = {r["id"]: r for r in runnable}
    for result in row_results:
        row = by_id[result["id"]]
        seconds = sum(s for _, _, s in result["runs"])
        print(f"  {result['id']:4} {row['file']}:{result['line']} {row['operator']}")
        link = " in" if result["result"] == "TIMED OUT" else " by"
        print(f"       {result['result']}" + (f"{link} check-{result['check']}" if result["check"] else "")
              + f" after {len(result['runs'])} check(s), {seconds:.1f} s")
        if result["reason"]:
            print(f"       {result['reason']}")
    for line in attention:
        print(f"  needs attention: {line}")

    survived = [r["id"] for r in row_results if r["result"] == "SURVIVED"]
    timed_out = [r["id"] for r in row_results if r["result"] == "TIMED OUT"]
    caught = len(row_results) - len(survived) - len(timed_out)
    control_failed = [r["check"] for r in control_results if not r["passed"]]
    print(f"check-mutants: {caught} caught, {len(survived)} survived, {len(timed_out)} timed out, "
          f"{len(attention)} need attention, control {'failed on ' + ' '.join(control_failed) if control_failed else 'passed'}"
          f", {time.monotonic() - started:.0f} s")
    if survived or timed_out or attention or control_failed or not runnable:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
