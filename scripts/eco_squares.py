#!/usr/bin/env python3
# ============================================================================
# eco_squares.py : the DRC grid squares that an ECO changed
# ============================================================================
# Compares two DEFs of one block, the start and the ECO layout, and lists the
# 10 um grid squares of the sign-off DRC's window cut (the same grid as
# scripts/drc_coverage.py) that hold any part of a cell that was added,
# removed, moved or changed, or of the wiring of a net whose routing changed.
# A cell covers the squares of its outline; a wire, the squares of the box of
# each of its segments. Cells are compared by master and placement alone. With runs given, it also says which of those squares
# the runs' windows judged, from scripts/drc_coverage.py's map.

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

WINDOW_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("start", type=Path, help="DEF of the start layout")
parser.add_argument("eco", type=Path, help="DEF of the ECO layout")
parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEFs of every master")
parser.add_argument("--coverage", type=Path, help="output of scripts/drc_coverage.py over the ECO's runs")
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    macro = None
    for words in (line.split() for line in lef.read_text().splitlines()):
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))


def sections(path):
    text = path.read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) / units for value in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    components = {}
    block = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if block is None:
        sys.exit(f"eco_squares: FAIL, no COMPONENTS in {path}")
    for statement in block.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"eco_squares: FAIL, unread component in {path}: {statement.strip()[:80]}")
        # The master and the placement; attributes such as SOURCE are left out
        place = re.search(r"\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \S+", statement)
        if place is None:
            sys.exit(f"eco_squares: FAIL, unplaced cell in {path}: {statement.strip()[:80]}")
        components[words[1]] = f"{words[2]} {place.group(0)}"
    nets = {}
    block = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if block is None:
        sys.exit(f"eco_squares: FAIL, no NETS in {path}")
    for statement in re.split(r";\s*\n", block.group(1)):
        if not statement.strip():
            continue
        name = re.match(r"\s*- (\S+)", statement)
        if name is None:
            sys.exit(f"eco_squares: FAIL, unread net in {path}: {statement.strip()[:80]}")
        nets[name.group(1)] = statement
    return units, die, components, nets


start_units, die, start_cells, start_nets = sections(args.start)
eco_units, eco_die, eco_cells, eco_nets = sections(args.eco)
if die != eco_die or start_units != eco_units:
    sys.exit("eco_squares: FAIL, the two DEFs differ in die or units")
units = start_units
left, bottom, right, top = die
columns = math.ceil((right - left) / WINDOW_UM)
lines = math.ceil((top - bottom) / WINDOW_UM)
column_pitch = (right - left) / columns
line_pitch = (top - bottom) / lines


def squares_of(x0, y0, x1, y1):
    first_column = max(0, int((min(x0, x1) - left) // column_pitch))
    last_column = min(columns - 1, int((max(x0, x1) - left) // column_pitch))
    first_line = max(0, int((min(y0, y1) - bottom) // line_pitch))
    last_line = min(lines - 1, int((max(y0, y1) - bottom) // line_pitch))
    return {(column, line) for column in range(first_column, last_column + 1)
            for line in range(first_line, last_line + 1)}


def cell_squares(description):
    words = description.split()
    master = words[0]
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", description)
    if place is None:
        sys.exit(f"eco_squares: FAIL, unplaced cell {description[:80]}")
    if master not in sizes:
        sys.exit(f"eco_squares: FAIL, no LEF size for {master}")
    width, height = sizes[master]
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    return squares_of(x, y, x + width, y + height)


def wire_squares(statement):
    found = set()
    routing = statement.split("+ ROUTED", 1)
    if len(routing) < 2:
        return found
    for segment in re.split(r"\bNEW\b", routing[1]):
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.split("RECT")[0]):
            previous = points[-1] if points else None
            px = previous[0] if x == "*" else int(x) / units
            py = previous[1] if y == "*" else int(y) / units
            points.append((px, py))
        for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
            found |= squares_of(x0, y0, x1, y1)
    return found


changed = set()
added = [name for name in eco_cells if name not in start_cells]
removed = [name for name in start_cells if name not in eco_cells]
altered = [name for name in eco_cells if name in start_cells and eco_cells[name] != start_cells[name]]
for name in added + altered:
    changed |= cell_squares(eco_cells[name])
for name in removed + altered:
    changed |= cell_squares(start_cells[name])
rerouted = [name for name in set(start_nets) | set(eco_nets) if start_nets.get(name) != eco_nets.get(name)]
for name in rerouted:
    for statement in (start_nets.get(name), eco_nets.get(name)):
        if statement:
            changed |= wire_squares(statement)

print(f"cells added {len(added)}, removed {len(removed)}, changed or moved {len(altered)}; "
      f"nets whose DEF text differs {len(rerouted)}")
print(f"changed squares: {len(changed)} of {columns * lines}, grid {columns} x {lines}")
print(" ".join(f"{column},{line}" for column, line in sorted(changed)))

if args.coverage:
    rows = [line for line in args.coverage.read_text().splitlines() if re.fullmatch(r"[X.]+", line)]
    if len(rows) != lines or any(len(row) != columns for row in rows):
        sys.exit(f"eco_squares: FAIL, {args.coverage} holds no {columns} x {lines} map")
    judged = {(column, lines - 1 - index) for index, row in enumerate(rows)
              for column, mark in enumerate(row) if mark == "X"}
    missed = sorted(changed - judged)
    print(f"judged: {len(changed) - len(missed)} of the {len(changed)} changed squares")
    if missed:
        print("not judged: " + " ".join(f"{column},{line}" for column, line in missed))
        sys.exit(1)
