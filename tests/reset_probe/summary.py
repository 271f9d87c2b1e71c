#!/usr/bin/env python3
# ============================================================================
# summary.py : trial counts of the reset pulse probe
# ============================================================================
"""Usage: summary.py LOG...

Counts the TRIAL lines of the probe by kind (job or copy), pulse width and
rising clk edges inside the pulse, with the failures and the stale copies
taken. Fails on a log without trials, on an unread TRIAL line, and on a log
that does not end with the simulator's finish.
"""

import re
import sys
from collections import Counter


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    trials = Counter()
    fails = Counter()
    stale = Counter()
    for path in sys.argv[1:]:
        text = open(path).read()
        lines = [line for line in text.splitlines() if line.startswith("TRIAL")]
        if not lines or "$finish" not in text:
            sys.exit(f"summary: {path} holds no trials or did not finish")
        for line in lines:
            fields = dict(re.findall(r"(\w+)=(\S*)", line))
            try:
                kind = fields["kind"].split("_")[0]
                key = (kind, float(fields["w"]), int(fields["clk_in"]))
                verdict = fields["verdict"]
                taken = int(fields["stale_take"])
            except (KeyError, ValueError):
                sys.exit(f"summary: unread line in {path}: {line[:80]}")
            if verdict not in ("PASS", "FAIL"):
                sys.exit(f"summary: unread verdict in {path}: {line[:80]}")
            trials[key] += 1
            fails[key] += verdict == "FAIL"
            stale[key] += taken
    print(f"trials {sum(trials.values())} fails {sum(fails.values())}")
    print("kind width clk_edges_inside trials fails stale_takes")
    for key in sorted(trials):
        kind, width, inside = key
        print(f"{kind} {width:g} {inside} {trials[key]} {fails[key]} {stale[key]}")
    # The generator line comes last, so that the counts keep their lines
    print("# written by tests/reset_probe/run.sh (tests/reset_probe/summary.py) from the probe logs")


if __name__ == "__main__":
    main()
