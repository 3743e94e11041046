#!/usr/bin/env python3
"""Line coverage of the RTL from Verilator coverage data, per file and in total.

The design's points come from a build of the product's top that writes every point with a
count of zero, and the counts from the merged data of the cases. Counts are summed over
instances. A source line is counted when a statement point (a block, an if or else arm, a
case item) spans it, and it is covered when every statement point that spans it was reached.
Ternary arms and arms without a statement of their own are branches, reported beside the lines.
"""
import argparse
import json
import os
import re
import sys

STATEMENT_SKIP = {"cond_then", "cond_else"}

# Verilator counts an arm of an if or case after its statements, so an arm that
# holds a return never counts. Such lines are listed, not counted.
RETURN = re.compile(r"\breturn\b")


def read_source(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return [re.sub(r"//.*", "", text) for text in handle.read().splitlines()]
    except OSError:
        return []


def read_points(path):
    """Points of a Verilator .dat file keyed by file, line, column, type and comment."""
    points = {}
    with open(path, encoding="latin-1") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise ValueError(f"{path}: not a Verilator coverage file")
    for number, text in enumerate(lines[1:], 2):
        if not text.strip():
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)", text)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line")
        fields = {}
        for part in match.group(1).split("\x01")[1:]:
            key, _, value = part.partition("\x02")
            fields[key] = value
        for key in ("f", "l", "t", "o"):
            if key not in fields:
                raise ValueError(f"{path}:{number}: point without '{key}'")
        if fields["t"] not in ("line", "branch"):
            continue
        key = (fields["f"], int(fields["l"]), fields.get("n", ""), fields["t"], fields["o"])
        span = fields.get("S", "")
        entry = points.setdefault(key, [0, span])
        entry[0] += int(match.group(2))
        if span and not entry[1]:
            entry[1] = span
    return points


def span_lines(span):
    lines = []
    for part in span.split(","):
        if not part:
            continue
        first, _, last = part.partition("-")
        lines.extend(range(int(first), int(last or first) + 1))
    return lines


def design_files(tree_path, meta_path):
    """Files that hold a module or package of the elaborated top."""
    with open(tree_path) as handle:
        tree = json.load(handle)
    with open(meta_path) as handle:
        meta = json.load(handle)["files"]
    files = set()
    for module in tree["modulesp"]:
        file_id = module["loc"].split(",")[0]
        files.add(meta[file_id]["filename"])
    return files


def ranges(numbers, counted):
    """Runs of numbers, joined across lines that are not counted at all."""
    groups = []
    for number in sorted(numbers):
        if groups and all(line not in counted for line in range(groups[-1][1] + 1, number)):
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return groups


def describe(source, first, last, kinds):
    """First source line of a range and the kinds of point that miss there."""
    text = source[first - 1].strip() if first - 1 < len(source) else ""
    text = re.sub(r"\s*//.*", "", text)
    if len(text) > 60:
        text = text[:57] + "..."
    where = f"{first}" if first == last else f"{first}-{last}"
    return where, ", ".join(sorted(kinds)), text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--data", required=True, help="merged coverage data of the cases")
    parser.add_argument("--points", required=True, help="every point of the product's top, counts zero")
    parser.add_argument("--design-files", help="list of the design's files, one a line")
    parser.add_argument("--tree", help="Verilator --json-only tree of the product's top")
    parser.add_argument("--meta", help="its meta file")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--root", default=".", help="folder that the file names start from")
    parser.add_argument("--replaced", action="append", default=[],
                        help="FILE=REASON, a design file that the bench replaces, counted as not covered")
    parser.add_argument("--cases", help="case summary: name, exit status, run time")
    parser.add_argument("--known-misses", help="checks expected to fail, as tests/known_misses.txt")
    parser.add_argument("--min", type=float, default=90.0)
    parser.add_argument("--output", help="also write the report here")
    args = parser.parse_args()

    failures = []
    out = []

    # Inputs
    try:
        cases = read_points(args.data)
        product = read_points(args.points)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if args.design_files:
        with open(args.design_files) as handle:
            design = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    elif args.tree and args.meta:
        design = design_files(args.tree, args.meta)
    else:
        parser.error("--design-files or --tree and --meta are needed")
    replaced = {}
    for item in args.replaced:
        name, _, reason = item.partition("=")
        replaced[name] = reason or "replaced in the bench"

    known = set()
    if args.known_misses:
        with open(args.known_misses) as handle:
            for text in handle:
                words = text.split()
                if words and not words[0].startswith("#") and words[0].startswith("tb-"):
                    known.add(words[0][3:])
    misses = []
    case_lines = []
    if args.cases:
        with open(args.cases) as handle:
            for text in handle:
                words = text.split()
                if not words:
                    continue
                if len(words) < 2 or not words[1].isdigit():
                    failures.append(f"unparsed case line: {text.strip()}")
                    continue
                case_lines.append(words)
                if words[0] in known:
                    if words[1] == "0":
                        failures.append(f"case {words[0]} passed but is listed as a known miss")
                    else:
                        misses.append(words[0])
                elif words[1] != "0":
                    failures.append(f"case {words[0]} failed (status {words[1]})")
        if not case_lines:
            failures.append("no case ran")

    rtl_prefix = args.rtl.rstrip("/") + "/"
    rtl_files = []
    for folder, _, names in os.walk(os.path.join(args.root, args.rtl)):
        for name in names:
            if name.endswith((".sv", ".v")):
                path = os.path.relpath(os.path.join(folder, name), args.root)
                rtl_files.append(path)
    rtl_files.sort()
    if not rtl_files:
        failures.append(f"no RTL files under {args.rtl}")

    # Points per file
    by_file = {}
    for key, (count, span) in product.items():
        if key[0].startswith(rtl_prefix):
            by_file.setdefault(key[0], {})[key] = [0, span]
    bench_only = 0
    seen = set()
    for key, (count, span) in cases.items():
        if not key[0].startswith(rtl_prefix):
            continue
        seen.add(key[0])
        if key in by_file.get(key[0], {}):
            by_file[key[0]][key][0] = count
        else:
            bench_only += 1

    rows = []
    uncovered = {}
    no_points = []
    not_design = []
    returns = {}
    total_lines = total_covered = total_points = total_points_hit = total_return = 0
    for path in rtl_files:
        if path not in design:
            not_design.append(path)
            continue
        points = by_file.get(path)
        if not points:
            if any(key[0] == path for key in cases):
                failures.append(f"{path}: points in the case data but none in the product's top")
            no_points.append(path)
            continue
        note = ""
        if path not in seen:
            if path in replaced:
                note = replaced[path]
            else:
                failures.append(f"{path}: in the design but missing from the case data")
                note = "missing from the case data"
        source = read_source(os.path.join(args.root, path))
        line_points = {}
        behind_return = set()
        for key, (count, span) in points.items():
            if key[4] in STATEMENT_SKIP:
                continue
            lines_of_point = span_lines(span)
            if count == 0 and key[4] != "block" and any(RETURN.search(source[line - 1]) for line in lines_of_point
                                  if 0 < line <= len(source)):
                behind_return.update(lines_of_point)
                continue
            for line in lines_of_point:
                line_points.setdefault(line, []).append((key, count))
        behind_return -= set(line_points)
        missed = {line: {key[4] for key, count in entries if count == 0}
                  for line, entries in line_points.items()}
        missed = {line: kinds for line, kinds in missed.items() if kinds}
        lines = len(line_points)
        covered = lines - len(missed)
        hit = sum(1 for count, _ in points.values() if count > 0)
        rows.append((path, lines, covered, len(points), hit, len(behind_return), note))
        total_lines += lines
        total_covered += covered
        total_points += len(points)
        total_points_hit += hit
        total_return += len(behind_return)
        if missed:
            uncovered[path] = (missed, set(line_points))
        if behind_return:
            returns[path] = behind_return
    for path in sorted(design):
        if path.startswith(rtl_prefix) and path not in rtl_files:
            failures.append(f"{path}: in the design but not found under {args.rtl}")

    # Report
    def percent(part, whole):
        return 100.0 * part / whole if whole else 0.0

    out.append("| File | Lines | Covered | % | Points | Reached | Behind a return | Note |")
    out.append("|---|---:|---:|---:|---:|---:|---:|---|")
    for path, lines, covered, count, hit, behind, note in rows:
        out.append(f"| {path} | {lines} | {covered} | {percent(covered, lines):.1f} | {count} | {hit} | "
                   f"{behind} | {note} |")
    total = percent(total_covered, total_lines)
    out.append(f"| total | {total_lines} | {total_covered} | {total:.1f} | {total_points} | "
               f"{total_points_hit} | {total_return} | |")
    out.append("")
    out.append(f"Counting the lines behind a return as missed gives "
               f"{percent(total_covered, total_lines + total_return):.1f} % "
               f"({total_covered} of {total_lines + total_return}).")
    out.append("")
    if no_points:
        out.append("In the design, with no line that Verilator counts (continuous assignments, instances, "
                   "types and constants only): " + ", ".join(no_points) + ".")
        out.append("")
    if not_design:
        out.append("Not in the design: " + ", ".join(not_design) + ".")
        out.append("")
    if bench_only:
        out.append(f"Points of the bench's configuration that the product's top does not have, left out: "
                   f"{bench_only}.")
        out.append("")
    if case_lines:
        passed = sum(1 for c in case_lines if c[1] == "0")
        text = f"Cases: {len(case_lines)}, of which {passed} passed"
        if misses:
            text += f" and {len(misses)} failed as listed known misses ({', '.join(misses)})"
        out.append(text + ".")
        out.append("")
    if returns:
        out.append("Lines behind a return, not counted:")
        out.append("")
        for path in sorted(returns):
            groups = ranges(returns[path], set(range(1, max(returns[path]) + 1)))
            out.append(f"  {path}: " + ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in groups))
        out.append("")
    out.append("Uncovered lines:")
    out.append("")
    for path in sorted(uncovered):
        source = read_source(os.path.join(args.root, path))
        out.append(f"{path}")
        missed, counted = uncovered[path]
        for first, last in ranges(missed, counted):
            kinds = set().union(*(missed.get(line, set()) for line in range(first, last + 1)))
            where, kind_text, text = describe(source, first, last, kinds)
            out.append(f"  {where:>9}  {kind_text:<14} {text}")
        out.append("")

    if total < args.min:
        failures.append(f"total line coverage {total:.1f} % is under {args.min:g} %")
    for failure in failures:
        out.append(f"FAIL {failure}")
    if not failures:
        out.append(f"PASS line coverage {total:.1f} % ({total_covered} of {total_lines} lines), "
                   f"at least {args.min:g} %")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
