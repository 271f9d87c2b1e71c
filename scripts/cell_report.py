#!/usr/bin/env python3
# ============================================================================
# cell_report.py : SLVT share and utilization from the DEF
# ============================================================================

import argparse
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 35.0
FLOORPLAN_TARGET_PCT = 54.0
FLOORPLAN_TOLERANCE_PCT = 1.0


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------

def read_masters(paths):
    """Class and size in um of every MACRO, and the height of every SITE."""
    masters, sites = {}, {}
    for path in paths:
        name, kind, site, size = None, None, None, (0.0, 0.0)
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind, site, size = words[1], None, None, (0.0, 0.0)
            elif words[0] == "SITE" and len(words) == 2 and name is None:
                site = words[1]
            elif words[0] == "CLASS" and name is not None and kind is None:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                size = float(words[1]), float(words[3])
                if name is None and site is not None:
                    sites[site] = size[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == name:
                    masters[name] = (kind or "", *size)
                    name = None
                elif words[1] == site:
                    site = None
    return masters, sites


# ----------------------------------------------------------------------------
# DEF components and rows
# ----------------------------------------------------------------------------

def statements(text, section):
    """The ';'-ended statements of one DEF section, as lists of words."""
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}", start)
    if start < 0 or end < 0:
        raise Unreadable(f"no {section} section")
    body = text[text.index(";", start) + 1:end]
    return [part.split() for part in body.split(";") if part.strip()]


def read_def(path, masters, sites):
    text = Path(path).read_text()
    units = None
    for line in text.splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
            break
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")

    # The core is the box around the rows, since the rows cut beside the
    # memories leave gaps inside it but not at its edges
    left = bottom = float("inf")
    right = top = float("-inf")
    for words in text.splitlines():
        words = words.split()
        if not words or words[0] != "ROW":
            continue
        try:
            site, x, y = words[2], float(words[3]), float(words[4])
            count = int(words[words.index("DO") + 1])
            step = float(words[words.index("STEP") + 1])
        except (ValueError, IndexError) as error:
            raise Unreadable(f"row line '{' '.join(words)}': {error}")
        if site not in sites:
            raise Unreadable(f"row site {site} is in no LEF read")
        left, bottom = min(left, x / units), min(bottom, y / units)
        right = max(right, (x + count * step) / units)
        top = max(top, y / units + sites[site])
    if left == float("inf"):
        raise Unreadable("no ROW lines")
    core = (right - left) * (top - bottom)

    components = []
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"component statement '{' '.join(words[:6])}'")
        master = words[2]
        if master not in masters:
            raise Unreadable(f"master {master} of {words[1]} is in no LEF read")
        components.append(master)
    if not components:
        raise Unreadable("no components")
    return core, components


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def figures(core, components, masters):
    logic = slvt = 0
    cell_area = macro_area = slvt_area = logic_area = 0.0
    taps = spacers = macros = 0
    for master in components:
        kind, width, height = masters[master]
        area = width * height
        if kind.startswith("BLOCK"):
            macro_area += area
            macros += 1
        elif kind == "CORE SPACER":
            spacers += 1
        elif kind == "CORE WELLTAP":
            cell_area += area
            taps += 1
        else:
            cell_area += area
            logic_area += area
            logic += 1
            if master.endswith("_SL"):
                slvt += 1
                slvt_area += area
    return {
        "core": core, "cells": cell_area, "macros": macro_area,
        "utilization": 100.0 * (cell_area + macro_area) / core,
        "logic": logic, "slvt": slvt, "taps": taps, "spacers": spacers, "macro_count": macros,
        "slvt_pct": 100.0 * slvt / logic if logic else 0.0,
        "slvt_area_pct": 100.0 * slvt_area / logic_area if logic_area else 0.0,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEFs")
    options = parser.parse_args()

    try:
        masters, sites = read_masters(options.lef)
    except OSError as error:
        print(f"FAIL cell_report: cannot read a LEF: {error}")
        return 1

    failed = False
    for stage, path in (("final", options.final), ("floorplan", options.floorplan)):
        try:
            core, components = read_def(path, masters, sites)
        except (OSError, Unreadable) as error:
            print(f"FAIL cell_report {stage}: cannot read {path}: {error}")
            failed = True
            continue
        result = figures(core, components, masters)
        print(f"note: cell_report {stage}: read {path}: {len(components):,} components, "
              f"{result['logic']:,} logic cells, {result['taps']:,} taps, "
              f"{result['spacers']:,} fill and decap cells (not counted), {result['macro_count']} memories")
        usage = (f"{result['utilization']:.1f}% (cells {result['cells']:,.0f} um2 and memories "
                 f"{result['macros']:,.0f} um2 over a core of {result['core']:,.0f} um2)")

        if stage == "final":
            verdict = "PASS" if result["slvt_pct"] <= SLVT_LIMIT_PCT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} cell_report final SLVT share {result['slvt_pct']:.1f}% of logic cells "
                  f"({result['slvt']:,} of {result['logic']:,}; {result['slvt_area_pct']:.1f}% of their area), "
                  f"limit {SLVT_LIMIT_PCT:.0f}%")
            print(f"note: cell_report final utilization {usage}, no limit")
        else:
            off = abs(result["utilization"] - FLOORPLAN_TARGET_PCT)
            verdict = "PASS" if off <= FLOORPLAN_TOLERANCE_PCT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} cell_report floorplan utilization {usage}, "
                  f"target {FLOORPLAN_TARGET_PCT:.0f}% within {FLOORPLAN_TOLERANCE_PCT:.0f} point")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
