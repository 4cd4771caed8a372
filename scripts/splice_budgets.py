#!/usr/bin/env python3
"""Usage: splice_budgets.py GENERATED DOC RUN [SECTION ...]

Replaces each budget table of DOC that follows a line "Budgets of run ``...``:" with the table of the
same interface from GENERATED (the io_timing.rst that scripts/io_timing.py writes) and names RUN in
that line. The tables of DOC are taken in order as SDRAM, USB bridge, probes and trigger output."""
import re
import sys
from pathlib import Path

SECTIONS = ["SDRAM", "USB bridge", "Probes, parallel port and trigger input", "Trigger output"]
MARKER = re.compile(r"^Budgets of run ``[^`]*``:$")


def table_end(lines, start):
    """Index after the list-table that starts at lines[start]."""
    index = start + 1
    while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
        index += 1
    while lines[index - 1].strip() == "":
        index -= 1
    return index


def generated_tables(text):
    lines = text.splitlines()
    tables = {}
    for index, line in enumerate(lines[:-1]):
        if line in SECTIONS and re.fullmatch(r"\^+", lines[index + 1]):
            start = next(i for i in range(index + 2, len(lines)) if lines[i].startswith(".. list-table::"))
            tables[line] = lines[start:table_end(lines, start)]
    return tables


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    generated, doc, run = Path(argv[1]), Path(argv[2]), argv[3]
    wanted = argv[4:] or SECTIONS
    tables = generated_tables(generated.read_text())
    lines = doc.read_text().splitlines()
    markers = [i for i, line in enumerate(lines) if MARKER.match(line)]
    if len(markers) != len(SECTIONS):
        sys.exit(f"splice_budgets: {doc} has {len(markers)} budget tables, expected {len(SECTIONS)}")
    for section, marker in reversed(list(zip(SECTIONS, markers))):
        if section not in wanted:
            continue
        if section not in tables:
            sys.exit(f"splice_budgets: {generated} has no {section} table")
        start = next(i for i in range(marker + 1, len(lines)) if lines[i].startswith(".. list-table::"))
        lines[start:table_end(lines, start)] = tables[section]
        lines[marker] = f"Budgets of run ``{run}``:"
    doc.write_text("\n".join(lines) + "\n")
    print(f"splice_budgets: {len(wanted)} tables of {doc} now from {run}")


if __name__ == "__main__":
    main(sys.argv)
