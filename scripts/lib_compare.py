#!/usr/bin/env python3
# ============================================================================
# lib_compare.py : what changed between two releases' timing views
# ============================================================================
"""Usage: lib_compare.py OLD.lib NEW.lib

Compares two timing views of the block written by the same view script, line
by line, and prints the largest change of any number: in the cell's area,
in the clock tree paths of each clock pin, in the clock pins' other arcs,
and in the arcs of every other pin, each with the pin and timing type where
it lies. A report: it fails only where the two files differ in anything but
their numbers, since line by line comparison then means nothing.
"""

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
CLOCK_PINS = ("clk", "hclk")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old = open(sys.argv[1]).read().splitlines()
    new = open(sys.argv[2]).read().splitlines()
    if len(old) != len(new):
        sys.exit(f"FAIL lib_compare: {len(old)} lines against {len(new)}; the views differ in structure")

    worst = {}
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
        if NUMBER.sub("#", before) != NUMBER.sub("#", after):
            sys.exit(f"FAIL lib_compare: line {number} differs in more than its numbers: {before.strip()[:60]}")
        changed_lines += 1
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

    print(f"lib_compare: {sys.argv[1]} against {sys.argv[2]}: {changed_lines} of {len(old)} lines changed")
    for group in sorted(worst):
        change, where, kind = worst[group]
        place = "the cell" if group == "area" else f"pin {where}, {kind}"
        print(f"lib_compare: {group:<32} largest change {change:+.3f} ({place})")
    if not worst:
        print("lib_compare: no number changed")


if __name__ == "__main__":
    main()
