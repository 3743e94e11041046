#!/usr/bin/env python3
"""Draws new planted faults and appends them to tests/mutants.tsv. Run by hand, never in CI."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

import operators
import table

REPO = Path(__file__).resolve().parent.parent.parent
SEED = 1103

# Inputs that a check reads without naming them on its command line
IMPLICIT_INPUTS = {
    "pins": ["constraints/dso.lpf"],
    "pin-table": ["constraints/dso.lpf"],
}


def ci_checks():
    names = []
    for line in (REPO / "tests" / "checks.txt").read_text().splitlines():
        line = line.split("#", 1)[0].split()
        if line:
            names.append(line[0])
    return names


def files_read(check, scratch):
    """Repository files named in the commands of a check, from a dry run of make.

    A dry run still runs the recursive makes, which fail in an empty scratch folder, so
    errors are ignored and only an unknown check stops the draw.
    """
    result = subprocess.run(["make", "-n", "-B", "-i", "--no-print-directory", f"check-{check}", f"BUILD={scratch}"],
                            cwd=REPO, capture_output=True, text=True)
    if result.returncode != 0 or f"No rule to make target 'check-{check}'" in result.stderr:
        raise SystemExit(f"draw: make -n check-{check} failed:\n{result.stderr}")
    found = set(IMPLICIT_INPUTS.get(check, []))
    for token in re.findall(r"[\w./-]+", result.stdout):
        token = token.removeprefix(str(REPO) + "/")
        if operators.kind_of(token) and (REPO / token).is_file():
            found.add(token)
    return found


def pin_database(lpf_lines):
    sys.path.insert(0, str(REPO / "scripts"))
    import pinplan
    pins = pinplan.load_pins()

    site_of, io_of = {}, {}
    for line in lpf_lines:
        if m := re.search(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"', line):
            site_of[m[1]] = m[2]
        if m := re.search(r'IOBUF\s+PORT\s+"([^"]+)".*IO_TYPE=(\w+)', line):
            io_of[m[1]] = m[2]
    used = set(site_of.values())
    for port, site in site_of.items():
        if io_of.get(port) == "LVDS" and site in pins and pinplan.partner(pins, pins[site]):
            used.add(pinplan.partner(pins, pins[site])["name"])

    def free_pins(site):
        if site not in pins:
            return []
        bank = pins[site]["bank"]
        return sorted(name for name, pin in pins.items() if pin["bank"] == bank and name not in used)
    return free_pins


def line_sites(path, lines):
    kind = operators.kind_of(path)
    if kind == "rtl":
        codes = operators.rtl_code_lines(lines)
        return [operators.rtl_sites(code, line) for code, line in zip(codes, lines)]
    if kind == "constraints":
        free_pins = pin_database(lines)
        return [operators.lpf_sites(line, free_pins) for line in lines]
    return [operators.flow_sites(line, path) for line in lines]


def top_level_last(check):
    """Unit checks first: each top-level case builds the whole bench in the row's tree."""
    return check.startswith("tb-")


def draw_row(row_id, files, coverage, order, rows, span=None):
    rng = random.Random(f"{SEED}:{row_id}")
    taken = {(r["file"], r["anchor"], r["replacement"]) for r in rows}
    for _ in range(200):
        path = rng.choice(files)
        lines = (REPO / path).read_text().splitlines()
        sites = line_sites(path, lines)
        candidates = [k for k, s in enumerate(sites) if s and (span is None or span[0] <= k + 1 <= span[1])]
        if not candidates:
            continue
        index = rng.choice(candidates)
        operator = rng.choice(sorted(sites[index]))
        start, end, text = rng.choice(sites[index][operator])
        line = lines[index]
        anchor = table.normalize(line)
        replacement = table.normalize(line[:start] + text + line[end:])
        if replacement == anchor or (path, anchor, replacement) in taken:
            continue
        before, after = table.neighbours(lines, index)
        if table.locate(lines, anchor, before, after)[0] != index:
            continue
        return {
            "id": row_id, "file": path, "anchor": anchor, "before": before, "after": after,
            "operator": operator, "replacement": replacement,
            "checks": " ".join(sorted((c for c in order if path in coverage[c]), key=top_level_last)),
            "status": "live", "note": "",
        }, index + 1
    raise SystemExit(f"draw: no line found for {row_id} in {files}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=REPO / "tests" / "mutants.tsv")
    parser.add_argument("--check", action="append", default=[],
                        help="a check that is not yet in tests/checks.txt but may catch faults")
    parser.add_argument("--build", default="build/mutants/draw", help="scratch BUILD for the dry runs")
    for kind in ("rtl", "constraints", "flow"):
        parser.add_argument(f"--{kind}", type=int, default=0, help=f"rows to draw in {kind} files")
    parser.add_argument("--file", action="append", default=[], metavar="PATH[:FIRST-LAST]",
                        help="draw one row in this file (repeatable), within the given lines if any; "
                             "the file must be read by a check")
    parser.add_argument("--dry-run", action="store_true", help="print the rows, leave the table alone")
    args = parser.parse_args()

    rows = table.read(args.table) if args.table.exists() else []
    order = ci_checks() + [c for c in args.check if c not in ci_checks()]
    coverage = {check: files_read(check, args.build) for check in order}
    by_kind = {}
    for path in sorted(set().union(*coverage.values())):
        by_kind.setdefault(operators.kind_of(path), []).append(path)

    next_number = max([int(r["id"][1:]) for r in rows], default=0) + 1
    for kind in ("rtl", "constraints", "flow"):
        count = getattr(args, kind)
        if count and not by_kind.get(kind):
            raise SystemExit(f"draw: no {kind} file is read by the checks {order}")
        print(f"{kind} files: {' '.join(by_kind.get(kind, []))}")
        for _ in range(count):
            row, line_number = draw_row(f"M{next_number}", by_kind[kind], coverage, order, rows)
            rows.append(row)
            next_number += 1
            print(f"{row['id']} {row['file']}:{line_number} {row['operator']}\n"
                  f"    {row['anchor']}\n    {row['replacement']}\n    checks: {row['checks']}")

    for entry in args.file:
        path, _, lines = entry.partition(":")
        span = tuple(int(n) for n in lines.split("-")) if lines else None
        if not any(path in files for files in coverage.values()):
            raise SystemExit(f"draw: {path} is read by none of the checks {order}")
        row, line_number = draw_row(f"M{next_number}", [path], coverage, order, rows, span)
        rows.append(row)
        next_number += 1
        print(f"{row['id']} {row['file']}:{line_number} {row['operator']}\n"
              f"    {row['anchor']}\n    {row['replacement']}\n    checks: {row['checks']}")

    if not args.dry_run:
        table.write(args.table, rows)
        print(f"wrote {args.table}, {len(rows)} rows")


if __name__ == "__main__":
    main()
