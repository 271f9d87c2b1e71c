#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : frozen-layout exceptions from an ECO report
# ============================================================================
"""Usage: frozen_except.py REPORT

Prints the except list of a [frozen] table for the ECO whose report is given
(reports/eco3.txt): every logic cell that the ECO removed, and every flop that
it added, since the clock tree gains a sink for each.
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    lines = Path(sys.argv[1]).read_text().splitlines()
    removed, flops = [], []
    for line in lines:
        match = re.match(r"^removed (\S+) (\S+)$", line)
        if match and not line.startswith("removed fill "):
            removed.append(match.groups())
        match = re.match(r"^added (\S+) (SDFH\S+) at ", line)
        if match:
            flops.append(match.groups())
    if not removed and not flops:
        sys.exit(f"frozen_except: no removed cell and no added flop in {sys.argv[1]}")
    width = max(len(name) for name, _ in removed + flops) + 3
    print("except = [")
    for name, master in removed:
        print(f"    {quote(name) + ',':<{width}} # {master.split('_')[0]}, removed")
    for name, master in flops:
        print(f"    {quote(name) + ',':<{width}} # {master.split('_')[0]}, added")
    print("]")


def quote(name):
    return '"' + name.replace("\\", "\\\\") + '"'


if __name__ == "__main__":
    main()
