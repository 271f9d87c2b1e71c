#!/usr/bin/env python3
# ============================================================================
# lib_compare.py : what changed between two releases' timing views
# ============================================================================
"""Usage: lib_compare.py OLD.lib NEW.lib

Compares two timing views of the block written by the same view script, line
by line, and prints the largest change of any number: in the cell's area,
in the clock tree paths of each clock pin, in the clock pins' other arcs,
and in the arcs of every other pin, each with the pin and timing type where
it lies. The library header before the cell (units and table templates) is
not compared line by line: the view script writes one template for each
set of table indices that the cell uses, so their count can change with the
numbers alone; the header's template counts are printed. For the same
reason a table may be written on other index points, with other numbers
of rows: a statement that runs over several lines (a table's values) is
compared as one line, its shape must agree, and its numbers, which then do
not pair, are left out of the largest changes and counted. A report: it fails
only where the two cells differ in anything but their numbers, since line by
line comparison then means nothing, or where a file has no cell.
"""

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
CLOCK_PINS = ("clk", "hclk")


def shape(line):
    """A line with each list of numbers, and each list of rows, replaced by one mark."""
    marked = re.sub(r"#(?:,#)*", "#", NUMBER.sub("#", line))
    return re.sub(r'"#"(?:,\s*"#")*', '"#"', marked)


def statements(lines):
    """Lines with each backslash continuation joined to the line after it."""
    joined, pending = [], ""
    for line in lines:
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1].strip() if pending else line.rstrip()[:-1]
            continue
        joined.append(pending + line.strip() if pending else line)
        pending = ""
    if pending:
        joined.append(pending)
    return joined


def split_cell(path, lines):
    """The lines before the first cell group, and the rest."""
    for index, line in enumerate(lines):
        if re.match(r"\s*cell\s*\(", line):
            return lines[:index], lines[index:]
    sys.exit(f"FAIL lib_compare: no cell in {path}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old = open(sys.argv[1]).read().splitlines()
    new = open(sys.argv[2]).read().splitlines()
    old_header, old = split_cell(sys.argv[1], old)
    new_header, new = split_cell(sys.argv[2], new)
    old, new = statements(old), statements(new)
    templates = [sum(1 for line in header if re.match(r"\s*lu_table_template\s*\(", line))
                 for header in (old_header, new_header)]
    print(f"lib_compare: header of {len(old_header)} and {len(new_header)} lines, "
          f"{templates[0]} and {templates[1]} table templates (not compared)")
    if len(old) != len(new):
        sys.exit(f"FAIL lib_compare: cells of {len(old)} statements against {len(new)}; the views differ in structure")

    worst = {}
    reshaped = set()
    pin = timing_type = None
    changed_lines = 0
    for number, (before, after) in enumerate(zip(old, new), 1):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)', before)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*([\w]+)", before)
        if match:
            timing_type = match.group(1)
        if before == after:
            continue
        if shape(before) != shape(after):
            sys.exit(f"FAIL lib_compare: line {number} differs in more than its numbers: {before.strip()[:60]}")
        changed_lines += 1
        if len(NUMBER.findall(before)) != len(NUMBER.findall(after)):
            # A table written on other index points: its numbers do not pair
            reshaped.add((pin, timing_type))
            continue
        if re.match(r"\s*area\s*:", before):
            group = "area"
        elif pin in CLOCK_PINS and timing_type and "clock_tree_path" in timing_type:
            group = f"{pin} {timing_type}"
        elif pin in CLOCK_PINS:
            group = f"{pin} other arcs"
        else:
            group = "other pins"
        for a, b in zip(NUMBER.findall(before), NUMBER.findall(after)):
            change = float(b) - float(a)
            if abs(change) > abs(worst.get(group, (0.0,))[0]):
                worst[group] = (change, pin, timing_type)

    print(f"lib_compare: {sys.argv[1]} against {sys.argv[2]}: {changed_lines} of {len(old)} statements changed")
    for group in sorted(worst):
        change, where, kind = worst[group]
        place = "the cell" if group == "area" else f"pin {where}, {kind}"
        print(f"lib_compare: {group:<32} largest change {change:+.3f} ({place})")
    if reshaped:
        print(f"lib_compare: {len(reshaped)} arcs have tables on other index points, "
              f"whose numbers are not paired, first pin {sorted(reshaped, key=str)[0][0]}")
    if not worst:
        print("lib_compare: no number changed")


if __name__ == "__main__":
    main()
