#!/usr/bin/env python3
# ============================================================================
# models.py : cell models for a netlist simulation, from Liberty
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from chains import Broken, read_netlist

GROUPS = [("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"), ("AO", "211120.lib.gz"),
          ("OA", "211120.lib.gz"), ("SEQ", "220123.lib")]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")


def modules_in(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the generated models")
    parser.add_argument("--given", nargs="*", default=[], help="hand-written models of macros and cells")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"

    # Clock gates and physical cells have no Liberty function and are written
    # below
    reads = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, suffix in GROUPS:
            path = library / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{suffix}"
            if not path.exists():
                print(f"FAIL scan models: missing {path}")
                return 1
            reads.append(f"read_liberty -ignore_miss_func {path}")
    cells = out / "cells.v.new"
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {cells}"])],
                            capture_output=True, text=True)
    if result.returncode != 0 or not cells.exists():
        print(f"FAIL scan models: Liberty import failed: {result.stderr.strip()[-300:]}")
        return 1

    try:
        instances, _ = read_netlist(options.netlist, "tumut_cmd")
    except (OSError, Broken) as error:
        print(f"FAIL scan models: {error}")
        return 1

    known = modules_in([cells, *options.given])
    gate = next((name for name in modules_in(options.given) if CLOCK_GATE.match(name)), None)
    masters = {}
    for master, pins in instances.values():
        masters.setdefault(master, set()).update(pins)

    extra, missing = [], []
    for master in sorted(set(masters) - known):
        if PHYSICAL.match(master) and not masters[master]:
            extra.append(f"module {master};\nendmodule\n")
        elif CLOCK_GATE.match(master) and gate:
            extra.append(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  {gate} u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                         f"endmodule\n")
        else:
            missing.append(master)
    if missing:
        print(f"FAIL scan models: no model for {', '.join(missing)}")
        return 1

    (out / "extra.v").write_text("\n".join(extra))
    cells.replace(out / "cells.v")
    print(f"note: scan models: {len(masters)} masters in {options.netlist}, "
          f"{len(extra)} written beside the Liberty models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
