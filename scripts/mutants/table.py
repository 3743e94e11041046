"""Planted-fault table: reading, writing, and finding a row's line in the current file."""

import re
from pathlib import Path

COLUMNS = ["id", "file", "anchor", "before", "after", "operator", "replacement", "checks", "status", "note"]
STATUSES = ["live", "equivalent", "retired"]

HEADER = [
    "# Planted faults. Rows are added by scripts/mutants/draw.py and never removed.",
    "# A row follows its anchor line. Status is live, equivalent or retired, with the argument in the note.",
]


class TableError(Exception):
    pass


def normalize(text):
    return " ".join(text.split())


def read(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if not re.fullmatch(r"M\d+", row["id"]):
            raise TableError(f"{path}:{number}: bad id {row['id']!r}")
        if row["status"] not in STATUSES:
            raise TableError(f"{path}:{number}: status {row['status']!r} is not one of {STATUSES}")
        if row["status"] != "live" and not row["note"].strip():
            raise TableError(f"{path}:{number}: {row['status']} row {row['id']} has no argument in its note")
        if row["status"] == "live" and not row["checks"].split():
            raise TableError(f"{path}:{number}: row {row['id']} names no check")
        rows.append(row)
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise TableError(f"{path}: repeated row id")
    return rows


def write(path, rows):
    lines = HEADER + ["\t".join(COLUMNS)]
    for row in rows:
        fields = [row[c] for c in COLUMNS]
        if any("\t" in f or "\n" in f for f in fields):
            raise TableError(f"row {row['id']}: a field holds a tab or a line break")
        lines.append("\t".join(fields))
    Path(path).write_text("\n".join(lines) + "\n")


def neighbours(lines, index):
    """Normalized nearest non-blank lines before and after a line."""
    before = after = ""
    for k in range(index - 1, -1, -1):
        if lines[k].strip():
            before = normalize(lines[k])
            break
    for k in range(index + 1, len(lines)):
        if lines[k].strip():
            after = normalize(lines[k])
            break
    return before, after


def locate(lines, anchor, before, after):
    """Index of the anchor line, or (None, reason). Context only decides between equal lines."""
    found = [k for k, line in enumerate(lines) if normalize(line) == anchor]
    if not found:
        return None, "anchor not found"
    if len(found) == 1:
        return found[0], ""
    scored = []
    for k in found:
        near = neighbours(lines, k)
        scored.append(((near[0] == before) + (near[1] == after), k))
    scored.sort(reverse=True)
    if scored[0][0] == 0 or scored[0][0] == scored[1][0]:
        return None, f"anchor matches {len(found)} lines and the context does not tell them apart"
    return scored[0][1], ""


def splice(line, anchor, replacement):
    """Applies the change from anchor to replacement, both normalized, to the raw line.

    Whitespace outside the changed span is kept as it is in the file, because it can
    matter (a recipe tab, spaces inside a quoted pattern).
    """
    if replacement == "":
        return re.match(r"\s*", line).group()
    prefix = 0
    while prefix < min(len(anchor), len(replacement)) and anchor[prefix] == replacement[prefix]:
        prefix += 1
    suffix = 0
    while (suffix < min(len(anchor), len(replacement)) - prefix
           and anchor[-1 - suffix] == replacement[-1 - suffix]):
        suffix += 1

    # Position in the raw line of every character of the normalized text
    positions = []
    previous_end = 0
    for m in re.finditer(r"\S+", line):
        if positions:
            positions.append(previous_end)
        positions.extend(range(m.start(), m.end()))
        previous_end = m.end()
    if len(positions) != len(anchor):
        raise TableError("line does not normalize to its anchor")

    start = positions[prefix] if prefix < len(positions) else len(line.rstrip())
    end_index = len(anchor) - suffix
    end = positions[end_index] if end_index < len(positions) else len(line.rstrip())
    return line[:start] + replacement[prefix:len(replacement) - suffix] + line[end:]
