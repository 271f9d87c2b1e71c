#!/usr/bin/env python3
# ============================================================================
# column_ir.py : static drop from the bumps to the blocks' M9 pins
# ============================================================================
"""Usage: column_ir.py BLOCK_DEF TYPICAL_LIB CONFIG (--report JSON | --power-mw P)

The column's share of the drop runs from the bump feed points of CONFIG to
the blocks' M9 pins. Below the column's own M9 straps, each block joins its
straps of one net through its M8 mesh, which the abstract does not show, so
the mesh and its M8 to M9 cuts are taken from the block's routed DEF. Each
block's current leaves the mesh evenly at the crossings of M8 and M9, and
the drop at the M9 pins over those crossings is held to the column's limit.
The block's power is its own sign-off run's (--report), the supply the
typical Liberty view's nominal voltage. Exits 1 when a rail is over.
"""

import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

# The solve is dense; four threads are the project's share of the machine
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np  # noqa: E402

BLOCKS = 4
OHMS_PER_SQUARE = {"M8": 0.401, "M9": 0.401}
OHMS_PER_CUT = 6.3


# ----------------------------------------------------------------------------
# Block grid
# ----------------------------------------------------------------------------

def block_grid(text):
    """Height in um, {net: M9 strap x}, {net: [(y, x0, x1, width)] of M8 straps}, cuts per M8 to M9 via."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    height = int(re.search(r"^DIEAREA \( 0 0 \) \( \d+ (\d+) \) ;", text, re.M)[1]) / units
    section = re.search(r"^SPECIALNETS \d+ ;$(.*?)^END SPECIALNETS", text, re.M | re.S)
    straps, mesh = {}, {}
    for entry in re.split(r"\s;$", section[1], flags=re.M):
        name = re.search(r"^\s*- (\S+)", entry, re.M)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M[89]) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", entry):
            if layer == "M9":
                straps.setdefault(name[1], set()).add(int(x0) / units)
            else:
                mesh.setdefault(name[1], set()).add(
                    (int(y0) / units, int(x0) / units, int(x1) / units, int(width) / units))
    via = re.search(r"^\s*- \S+ \+ VIARULE M9_M8 .*\+ ROWCOL (\d+) (\d+)", text, re.M)
    if not via or not straps or not mesh:
        sys.exit("column_ir: the block's DEF has no M9 straps, M8 mesh or M8 to M9 via")
    return height, {net: sorted(xs) for net, xs in straps.items()}, mesh, int(via[1]) * int(via[2])


# ----------------------------------------------------------------------------
# Resistor network of one rail
# ----------------------------------------------------------------------------

def solve(height, straps, mesh, cuts, points, amperes):
    """{node: volts of drop} and the M9 pin nodes. A node is (layer, x, y) in um."""
    index, edges, sinks = {}, [], {}

    def node(key):
        return index.setdefault(key, len(index))

    along = {x: set() for x in straps}
    for block in range(BLOCKS):
        crossings = []
        for y, left, right, width in sorted(mesh):
            y += block * height
            over = [x for x in straps if left <= x <= right]
            for a, b in zip(over, over[1:]):
                edges.append((node(("M8", a, y)), node(("M8", b, y)), OHMS_PER_SQUARE["M8"] * (b - a) / width))
            for x in over:
                edges.append((node(("M8", x, y)), node(("M9", x, y)), OHMS_PER_CUT / cuts))
                along[x].add(y)
                crossings.append(node(("M8", x, y)))
        for at in crossings:
            sinks[at] = amperes / len(crossings)

    fed = set()
    for layer, x, y in points:
        if x not in along:
            sys.exit(f"column_ir: the feed point ({x:g}, {y:g}) lies on no M9 strap of its net")
        along[x].add(y)
        fed.add(node((layer, x, y)))
    for x, ys in along.items():
        ys = sorted(ys | {0.0, BLOCKS * height})
        for a, b in zip(ys, ys[1:]):
            edges.append((node(("M9", x, a)), node(("M9", x, b)), OHMS_PER_SQUARE["M9"] * (b - a) / 1.6))

    conductance = np.zeros((len(index), len(index)))
    current = np.zeros(len(index))
    for a, b, ohms in edges:
        conductance[a, a] += 1 / ohms
        conductance[b, b] += 1 / ohms
        conductance[a, b] -= 1 / ohms
        conductance[b, a] -= 1 / ohms
    for at, amps in sinks.items():
        current[at] = amps
    free = [at for at in range(len(index)) if at not in fed]
    drop = np.zeros(len(index))
    drop[free] = np.linalg.solve(conductance[np.ix_(free, free)], current[free])
    keys = {at: key for key, at in index.items()}
    pins = [index[("M9", x, y)] for (layer, x, y) in index if layer == "M8"]
    return {keys[at]: drop[at] for at in range(len(index))}, [keys[at] for at in pins]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("block_def")
    parser.add_argument("typical_lib")
    parser.add_argument("config")
    parser.add_argument("--report")
    parser.add_argument("--power-mw", type=float)
    args = parser.parse_args()

    if args.power_mw is None:
        if not args.report or not Path(args.report).exists():
            sys.exit("column_ir: no block power; give the block's sign-off report or --power-mw")
        args.power_mw = float(json.loads(Path(args.report).read_text())["figures"]["power_mw"])
    supply = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", Path(args.typical_lib).read_text())
    if not supply:
        sys.exit(f"column_ir: {args.typical_lib} states no nom_voltage")
    supply = float(supply[1])

    config = tomllib.loads(Path(args.config).read_text())
    includes = config.get("include", [])
    limit = None
    for path in [includes] if isinstance(includes, str) else includes:
        limit = tomllib.loads(Path(path).read_text()).get("limits", {}).get("ir_drop_pct", limit)
    sources = config.get("power", {}).get("sources", {})
    if limit is None or not sources:
        sys.exit(f"column_ir: {args.config} gives no ir_drop_pct or no power.sources")

    height, straps, mesh, cuts = block_grid(Path(args.block_def).read_text())
    amperes = args.power_mw / 1000 / supply
    print(f"Static drop, {BLOCKS} blocks at {args.power_mw:.2f} mW each, {supply:g} V, "
          f"M8 and M9 at {OHMS_PER_SQUARE['M9']} ohm a square, {cuts} cuts of {OHMS_PER_CUT} ohm a via")
    print(f"{'net':5} {'points':>7} {'mV':>8} {'%':>8}  {'at x, y (um)':<18} limit")
    failed = False
    for net in ("VDD", "VSS"):
        drops, pins = solve(height, straps[net], mesh[net], cuts, sources.get(net, []), amperes)
        worst = max(pins, key=drops.get)
        share = 100 * drops[worst] / supply
        failed |= share > limit
        print(f"{net:5} {len(sources.get(net, [])):7d} {1000 * drops[worst]:8.2f} {share:8.3f}  "
              f"{worst[1]:7.2f}, {worst[2]:7.2f}   {limit:g} %")
    if failed:
        print(f"COLUMN IR FAIL: a rail drops more than {limit:g} %")
        return 1
    print(f"COLUMN IR PASS: both rails within {limit:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
