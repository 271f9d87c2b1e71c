#!/usr/bin/env python3
# ============================================================================
# summary_fabric.py : trial counts of the hresetn pulse probe
# ============================================================================
"""Usage: summary_fabric.py LOG...

Counts the TRIAL lines of the fabric probe by kind, pulse width and rising
hclk and clk edges inside the pulse, with the fails and their reasons, and
what the trials covered. Fails on a log without trials, on one whose bench
reported an error or did not reach its SUMMARY line and finish, and on an
unread TRIAL line.
"""

import re
import sys
from collections import Counter

FIELDS = ("kind", "w", "hclk_in", "clk_in", "verdict", "edges", "response",
          "inflight", "takes", "copies", "status0", "count0", "copy_ns",
          "count_ns", "header_ns", "phase")


def reason_kind(reason):
    reason = re.sub(r"_[0-9a-f]{8}_not_[0-9a-f]{8}", "", reason)
    reason = re.sub(r"_[0-9a-f]{8}", "", reason)
    reason = re.sub(r"_tag_\d+", "", reason)
    return re.sub(r"_-?\d+$", "", reason)


def read_trials(path):
    text = open(path).read()
    summary = re.search(r"^SUMMARY .*bench_errors (\d+)", text, re.M)
    if not summary or "$finish" not in text:
        sys.exit(f"summary: {path} did not finish")
    if int(summary.group(1)) != 0 or "BENCH ERROR" in text:
        sys.exit(f"summary: {path} reports bench errors")
    trials = []
    for line in text.splitlines():
        if not line.startswith("TRIAL"):
            continue
        fields = dict(re.findall(r"(\w+)=(\S*)", line))
        if any(name not in fields for name in FIELDS):
            sys.exit(f"summary: unread line in {path}: {line[:80]}")
        if fields["verdict"] not in ("PASS", "FAIL"):
            sys.exit(f"summary: unread verdict in {path}: {line[:80]}")
        tail = line.split("verdict=")[1].split(" ", 1)
        fields["reasons"] = tail[1].strip().split(",") if len(tail) > 1 and tail[1].strip() else []
        trials.append(fields)
    if not trials:
        sys.exit(f"summary: {path} holds no trials")
    return trials


def header_place(trial):
    """Where the job header nearest the fall lies against the pulse."""
    header = float(trial["header_ns"])
    width = float(trial["w"])
    arrival = width + float(trial["copy_ns"])
    if header < 0.0:
        return "before the fall"
    if header < width:
        return "inside the pulse"
    if header < arrival:
        return "before the defaults arrive"
    return "after the defaults arrive"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    trials = []
    for path in sys.argv[1:]:
        trials += read_trials(path)

    counts = Counter()
    fails = Counter()
    kinds = Counter()
    for trial in trials:
        key = (trial["kind"], float(trial["w"]), int(trial["hclk_in"]), int(trial["clk_in"]))
        counts[key] += 1
        if trial["verdict"] == "FAIL":
            fails[key] += 1
            for reason in trial["reasons"]:
                kinds[(reason_kind(reason),) + key] += 1

    phases = sorted({trial["phase"] for trial in trials})
    print("# written by tests/reset_probe/summary_fabric.py from the probe logs")
    print(f"trials {len(trials)} fails {sum(fails.values())} clk phases {len(phases)}")
    print()
    print("kind   width  hclk_edges_inside  clk_edges_inside  trials  fails")
    for key in sorted(counts):
        kind, width, hclk_in, clk_in = key
        print(f"{kind:<6} {width:<6g} {hclk_in:<18} {clk_in:<17} {counts[key]:<7} {fails[key]}")

    print()
    print("fail kinds")
    if not kinds:
        print("none")
    for key, number in sorted(kinds.items()):
        reason, kind, width, hclk_in, clk_in = key
        print(f"{reason} {kind} {width:g} {hclk_in} {clk_in} {number}")

    # Coverage
    print()
    print("coverage")
    responses = Counter((t["kind"], t["response"]) for t in trials if t["kind"] != "copy")
    for (kind, response), number in sorted(responses.items()):
        word = "ERROR" if response == "E" else "OKAY"
        print(f"{kind} in flight at the fall, {word}: {number}")
    for position, name in enumerate(("first", "second", "third")):
        seen = Counter(t["edges"][position] for t in trials)
        print(f"address sampled at the {name} hclk edge after the rise: "
              f"ERROR {seen['E']}, OKAY {seen['O']}")
    copy_trials = [t for t in trials if t["kind"] == "copy"]
    print(f"copy trials with the written copy in flight at the fall: "
          f"{sum(t['inflight'] == '1' for t in copy_trials)} of {len(copy_trials)}")
    for takes, number in sorted(Counter(t["takes"] for t in trials).items()):
        print(f"copies taken in clk from the fall on, {takes}: {number}")
    for place, number in sorted(Counter(header_place(t) for t in trials).items()):
        print(f"job header nearest the fall {place}: {number}")
    for copies, number in sorted(Counter(t["copies"] for t in trials).items()):
        print(f"copies used by the trial's jobs, {copies}: {number}")
    status = Counter(t["status0"] for t in trials)
    print(f"first STATUS read after the rise, cfg_pending 1: {status['1']}, 0: {status['0']}")
    count = Counter(t["count0"] for t in trials)
    print(f"first JOB_COUNT read after the rise, 0: {count['0']}, a snapshot: {count['1']}")
    copy_ns = [float(t["copy_ns"]) for t in trials]
    count_ns = [float(t["count_ns"]) for t in trials]
    print(f"defaults taken in clk after the rise: {min(copy_ns):.3f} to {max(copy_ns):.3f} ns")
    print(f"JOB_COUNT back after the rise: {min(count_ns):.3f} to {max(count_ns):.3f} ns")


if __name__ == "__main__":
    main()
