#!/usr/bin/env python3
"""Moves a row of tests/mutants.tsv to its line after that line was rewritten, moved or renamed."""

import argparse
import sys
from pathlib import Path

import draw
import operators
import table

REPO = draw.REPO


def changed_span(anchor, replacement):
    prefix = 0
    while prefix < min(len(anchor), len(replacement)) and anchor[prefix] == replacement[prefix]:
        prefix += 1
    suffix = 0
    while (suffix < min(len(anchor), len(replacement)) - prefix
           and anchor[-1 - suffix] == replacement[-1 - suffix]):
        suffix += 1
    return anchor[prefix:len(anchor) - suffix].strip(), replacement[prefix:len(replacement) - suffix].strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("row", help="row id, for example M3")
    parser.add_argument("place", help="FILE:LINE of the line that now holds the row's logic")
    parser.add_argument("--site", type=int, help="which of several places on the line, from 1")
    parser.add_argument("--table", type=Path, default=REPO / "tests" / "mutants.tsv")
    args = parser.parse_args()

    rows = table.read(args.table)
    row = next((r for r in rows if r["id"] == args.row), None)
    if row is None:
        sys.exit(f"follow: no row {args.row}")
    path, _, number = args.place.rpartition(":")
    lines = (REPO / path).read_text().splitlines()
    index = int(number) - 1
    if operators.kind_of(path) != operators.KINDS[row["operator"]]:
        sys.exit(f"follow: {row['operator']} does not apply to {path}")

    sites = draw.line_sites(path, lines)[index].get(row["operator"], [])
    line = lines[index]
    options = [table.normalize(line[:start] + text + line[end:]) for start, end, text in sites]
    if not options:
        sys.exit(f"follow: {row['operator']} has no place on {path}:{number}")

    # The same change as before, where the line still allows it
    wanted = changed_span(row["anchor"], row["replacement"])
    same = [k for k, option in enumerate(options) if changed_span(table.normalize(line), option) == wanted]
    if args.site:
        choice = args.site - 1
    elif len(same) == 1:
        choice = same[0]
    elif len(options) == 1:
        choice = 0
    else:
        for k, option in enumerate(options, 1):
            print(f"  --site {k}: {option}")
        sys.exit("follow: several places fit, choose one with --site")

    row["file"] = path
    row["anchor"] = table.normalize(line)
    row["before"], row["after"] = table.neighbours(lines, index)
    row["replacement"] = options[choice]
    if table.locate(lines, row["anchor"], row["before"], row["after"])[0] != index:
        sys.exit("follow: the line cannot be told apart from an equal one")
    table.write(args.table, rows)
    print(f"{row['id']} {path}:{number} {row['operator']}\n    {row['anchor']}\n    {row['replacement']}")


if __name__ == "__main__":
    main()
