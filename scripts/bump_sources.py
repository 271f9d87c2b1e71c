#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : supply feed points of the column's bump array
# ============================================================================
"""Usage: bump_sources.py DEF [--pdn flow/pdn.tcl] [--check CONFIG.toml]

Each rail has bumps on a 50 um square grid. The bumps stand in columns 50 um
apart, VDD and VSS alternate every 25 um along each column, and the whole
array is centred on the die. A bump's 16 um pad lands on every M9 strap of
its net whose centre line lies under the pad, so each such strap gets one
feed point at the bump's y.

Without --check the [power] sources are printed as TOML. With it, the
configuration's sources must equal them, and the exit code tells.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

PITCH = 50.0
PAD = 16.0
LAYER = "M9"


def def_straps(text):
    """Die (x1, y1) in um and {net: [(x centre, width, y0, y1)]} of the M9 stripes."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;$(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not die or not section:
        sys.exit("bump_sources: the DEF has no die at the origin or no special nets")
    straps = {}
    for entry in re.split(r"\s;$", section[1], flags=re.M):
        name = re.search(r"^\s*- (\S+)", entry, re.M)
        for width, x0, y0, x1, y1 in re.findall(
                rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", entry):
            if x0 != x1:
                sys.exit(f"bump_sources: an {LAYER} strap of {name[1]} is not vertical")
            straps.setdefault(name[1], []).append(
                (int(x0) / units, int(width) / units, int(y0) / units, int(y1) / units))
    return (int(die[1]) / units, int(die[2]) / units), straps


def pdn_stripe(path):
    """Width and pitch of the M9 stripes that the block's grid script asks for."""
    line = re.search(rf"^add_pdn_stripe .*-layer {LAYER} .*$", Path(path).read_text(), re.M)
    if not line:
        sys.exit(f"bump_sources: {path} adds no {LAYER} stripe")
    return tuple(float(re.search(rf"-{key}\s+([\d.]+)", line[0])[1]) for key in ("width", "pitch"))


def check_straps(die, straps, width, pitch):
    """Each rail's straps have the grid's width and pitch and run the full height."""
    faults = []
    for net in ("VDD", "VSS"):
        found = sorted(straps.get(net, []))
        if not found:
            faults.append(f"{net} has no {LAYER} strap")
        for x, strap_width, y0, y1 in found:
            if abs(strap_width - width) > 1e-6 or y0 > 0 or y1 < die[1]:
                faults.append(f"{net} strap at x = {x:g} is {strap_width:g} um wide from y = {y0:g} to {y1:g}")
        for left, right in zip(found, found[1:]):
            if abs(right[0] - left[0] - pitch) > 1e-6:
                faults.append(f"{net} straps at x = {left[0]:g} and {right[0]:g} are not {pitch:g} um apart")
    return faults


def axis(length):
    """Bump positions along one side, 25 um apart and centred, with every pad inside the die."""
    count = int((length - PAD) // (PITCH / 2)) + 1
    start = (length - (count - 1) * PITCH / 2) / 2
    return [round(start + step * PITCH / 2, 3) for step in range(count)]


def sources(die, straps):
    """{net: [[layer, x, y]]}: bumps on every other column, VDD on even rows and VSS on odd ones."""
    found = {"VDD": [], "VSS": []}
    for row, y in enumerate(axis(die[1])):
        for column, x in enumerate(axis(die[0])):
            if column % 2:
                continue
            net = "VDD" if row % 2 == 0 else "VSS"
            under = [centre for centre, *_ in straps[net] if abs(centre - x) < PAD / 2]
            if not under:
                sys.exit(f"bump_sources: the {net} pad at ({x:g}, {y:g}) lands on no strap")
            found[net] += [[LAYER, round(centre, 3), y] for centre in sorted(under)]
    return found


def as_toml(found):
    lines = ["[power]"]
    for net, points in found.items():
        body = ",\n    ".join(", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[at:at + 3])
                               for at in range(0, len(points), 3))
        lines.append(f"sources.{net} = [\n    {body},\n]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--check")
    args = parser.parse_args()

    die, straps = def_straps(Path(args.def_file).read_text())
    faults = check_straps(die, straps, *pdn_stripe(args.pdn))
    found = sources(die, straps)
    if args.check:
        given = tomllib.loads(Path(args.check).read_text()).get("power", {}).get("sources", {})
        for net, points in found.items():
            if given.get(net) != points:
                faults.append(f"{args.check} gives other {net} sources than the bump array")
    for fault in faults:
        print(f"bump_sources: {fault}")
    if faults:
        return 1
    if args.check:
        print(f"bump_sources: {sum(map(len, found.values()))} feed points agree with the bump array")
    else:
        print(as_toml(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
