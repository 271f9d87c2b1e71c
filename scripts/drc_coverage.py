#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py : windows judged by sampled DRC runs, and their union
# ============================================================================
# Run with the klayout Python module. Each folder is the --out of one
# sign-off run that held the drc check. On the block, every marker fails;
# on the column, markers of the rules that the run judged are placed against
# the memory outlines. With --cut-only, the folders are runs stopped after
# their window cut, and only the grid squares of their windows are listed.

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6

# Via layers V1 to V8 of the kit's GDS map. Base layers are left out, since
# each window file also holds the tap cell nearest to it, wherever that is.
VIAS = {21, 25, 35, 45, 55, 65, 75, 85}

parser = argparse.ArgumentParser()
parser.add_argument("definition", type=Path, help="DEF of the level")
parser.add_argument("runs", type=Path, nargs="+", help="--out folders of sign-off runs")
parser.add_argument("--block-def", type=Path, help="the block's DEF, for a column's memories")
parser.add_argument("--lef", type=Path, nargs="*", default=[], help="LEFs of the memories")
parser.add_argument("--cut-only", action="store_true",
                    help="list the grid squares of each folder's window files, for runs stopped after the cut")
args = parser.parse_args()
definition = args.definition.read_text(errors="replace")

# Die and its window grid
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
left, bottom, right, top = (int(value) / units for value in corners.groups())
columns = math.ceil((right - left) / WINDOW_UM)
lines = math.ceil((top - bottom) / WINDOW_UM)
column_pitch = (right - left) / columns
line_pitch = (top - bottom) / lines


# Memory outlines, in the level's coordinates
sizes = {}
for lef in args.lef:
    macro = None
    for words in (line.split() for line in lef.read_text().splitlines()):
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))


def placements(text):
    return re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)


def memories(text, scale, offset):
    found = []
    for name, master, x, y, orient in placements(text):
        if master.startswith("fakeram"):
            if master not in sizes:
                sys.exit(f"drc_coverage: FAIL, no LEF size for {master}")
            width, height = sizes[master]
            if orient not in ("N", "FN", "S", "FS"):
                sys.exit(f"drc_coverage: FAIL, {name} is turned ({orient})")
            left_edge, bottom_edge = offset[0] + int(x) / scale, offset[1] + int(y) / scale
            found.append(db.DBox(left_edge, bottom_edge, left_edge + width, bottom_edge + height))
    return found


outlines = memories(definition, units, (0, 0))
if args.block_def:
    block_text = args.block_def.read_text(errors="replace")
    block_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", block_text).group(1))
    for name, master, x, y, orient in placements(definition):
        if master == "tumut_cmd":
            if orient != "N":
                sys.exit(f"drc_coverage: FAIL, {name} is placed {orient}, not N")
            outlines += memories(block_text, block_units, (int(x) / units, int(y) / units))
if not outlines:
    sys.exit("drc_coverage: FAIL, no memory outlines found")


def locate(path):
    """Grid square of a window file, from the vias cut around it."""
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.top_cell()
    zone = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIAS:
            continue
        for shape in cell.each_shape(index):
            box = shape.dbbox()
            if box.width() < 2 and box.height() < 2:
                zone += box
    if zone.empty():
        raise SystemExit(f"drc_coverage: FAIL, no vias in {path}")
    # Shapes are cut whole around the window and its margin, so the small
    # ones lie within one square grown by the margin and their own size
    reach = MARGIN_UM + 2
    fitting = [(column, line) for column in range(columns) for line in range(lines)
               if db.DBox(left + column * column_pitch - reach, bottom + line * line_pitch - reach,
                          left + (column + 1) * column_pitch + reach, bottom + (line + 1) * line_pitch + reach).contains(zone.p1)
               and db.DBox(left + column * column_pitch - reach, bottom + line * line_pitch - reach,
                           left + (column + 1) * column_pitch + reach, bottom + (line + 1) * line_pitch + reach).contains(zone.p2)]
    if len(fitting) != 1:
        raise SystemExit(f"drc_coverage: FAIL, the shapes of {path} ({zone}) fit {len(fitting)} grid squares")
    column, line = fitting[0]
    return column, line


# Squares of window files alone, for runs stopped once the windows were cut
if args.cut_only:
    for folder in args.runs:
        files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not files:
            sys.exit(f"drc_coverage: FAIL, {folder} holds no window files")
        squares = sorted({locate(path) for path in files})
        if len(squares) != len(files):
            sys.exit(f"drc_coverage: FAIL, two window files of {folder} fall on one grid square")
        print(folder.name, " ".join(f"{column},{line}" for column, line in squares))
    sys.exit(0)

# A block's run reads its memories as black boxes, so any marker there is a
# violation; a column's run counts the memories' LEF shapes nested in the
# blocks' GDS, and only markers outside their outlines are
excusing = outlines if args.block_def else []

# Each run
judged = set()
strays = 0
print(f"{'run':<36} {'verdict':<8} {'windows':>8} {'new':>5} {'markers':>8} {'listed':>8} {'outside':>8} {'stock':>8}")
for folder in args.runs:
    report_file = folder / "report.json"
    if not report_file.is_file():
        sys.exit(f"drc_coverage: FAIL, {report_file} is missing")
    report = json.loads(report_file.read_text())
    check = report["checks"].get("drc")
    if check is None:
        sys.exit(f"drc_coverage: FAIL, {report_file} holds no drc check")
    notes = " ".join(check.get("notes", []))
    stated = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if stated is None:
        sys.exit(f"drc_coverage: FAIL, {report_file} does not say how many windows the deck ran on")
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    logs = [path.with_suffix(".log") for path in files]
    unfinished = [str(log) for log in logs if "DECK FINISHED" not in (log.read_text() if log.is_file() else "")]
    if unfinished:
        sys.exit(f"drc_coverage: FAIL, {len(unfinished)} windows did not finish, first {unfinished[0]}")
    if len(files) != int(stated.group(1)) or int(stated.group(2)) != columns * lines:
        sys.exit(f"drc_coverage: FAIL, {folder} has {len(files)} window files for a stated "
                 f"{stated.group(1)} of {stated.group(2)}, against a grid of {columns * lines}")
    squares = {locate(path) for path in files}
    if len(squares) != len(files):
        sys.exit(f"drc_coverage: FAIL, two window files of {folder} fall on one grid square")
    figures = check.get("figures", {})
    markers = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    if markers is None or stock is None:
        sys.exit(f"drc_coverage: FAIL, {report_file} gives no marker counts")
    if not args.block_def and (check["status"] != "pass" or markers):
        sys.exit(f"drc_coverage: FAIL, the block's run {folder} has {markers} markers ({check['status']})")
    judged_rules = {item["name"][5:] for item in check.get("items", []) if item["name"].startswith("rule/")}
    inside = outside = 0
    for line in (folder / "drc" / "violations.txt").read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            sys.exit(f"drc_coverage: FAIL, unread line in {folder}/drc/violations.txt: {line}")
        if words[0] not in judged_rules:
            continue
        box = db.DBox(*map(float, words[1:]))
        if any(outline.enlarged(0.01).contains(box.p1) and outline.enlarged(0.01).contains(box.p2) for outline in excusing):
            inside += 1
        else:
            outside += 1
            if outside <= 5:
                print(f"  marker outside every memory outline: {line}")
    new = len(squares - judged)
    judged |= squares
    strays += outside
    print(f"{str(folder).removeprefix('build/'):<36} {check['status']:<8} {len(squares):>8} {new:>5} {markers:>8} "
          f"{inside + outside:>8} {outside:>8} {stock:>8}")

share = 100 * len(judged) / (columns * lines)
print(f"union: {len(judged)} of {columns * lines} windows ({share:.1f}%), grid {columns} x {lines} "
      f"of {column_pitch:.3f} x {line_pitch:.3f} um")

# Map of the die, north up: X judged, . not
for line in reversed(range(lines)):
    print("".join("X" if (column, line) in judged else "." for column in range(columns)))

if strays:
    sys.exit(f"drc_coverage: FAIL, {strays} markers of judged rules lie outside every memory outline")
if args.block_def:
    print("drc_coverage: PASS, every marker of a judged rule lies inside a memory outline")
else:
    print("drc_coverage: PASS, no run of the block marks a judged rule")
