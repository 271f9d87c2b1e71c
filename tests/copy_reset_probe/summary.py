#!/usr/bin/env python3
# ============================================================================
# summary.py : trial counts of the copy reset probe
# ============================================================================
"""Usage: summary.py [--mutant] RUNDIR PHASE...

Reads RUNDIR/phase_<PHASE>.log for every PHASE and counts the TRIAL lines
by stage of the copy at the reset's arrival in clk, prediction, outcome and
verdict. Exits with 2 on a missing log, a log without its SUMMARY line and
finish, a bench error, an unread line or a stage without trials (the last is
not checked with --mutant), with 1 if any trial fails, and with 0 otherwise.
"""

import os
import re
import sys
from collections import Counter

STAGES = ("commit", "loaded", "request", "first", "second", "taken",
          "acknowledged", "idle")
COMPLETING = ("second", "taken", "acknowledged", "idle")
FIELDS = ("phase", "w", "k", "d", "stage", "predict", "outcome", "copy", "job",
          "after", "takes", "arrival_ns", "header_ns", "default_ns", "verdict")
TRAILER = re.compile(r"^- (.*Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")


def unusable(message):
    print(f"summary: {message}", file=sys.stderr)
    sys.exit(2)


def reason_kind(reason):
    return re.sub(r"_[0-9a-f]{8}$", "", reason)


def read_trials(path):
    if not os.path.isfile(path):
        unusable(f"missing log {path}")
    text = open(path).read()
    summary = re.search(r"^SUMMARY trials (\d+) failing (\d+) bench_errors (\d+)$", text, re.M)
    if not summary or "Verilog $finish" not in text:
        unusable(f"{path} did not finish")
    if int(summary.group(3)) != 0:
        unusable(f"{path} reports bench errors")
    trials = []
    for line in text.splitlines():
        if line.startswith("TRIAL "):
            head, _, tail = line.partition(" verdict=")
            fields = dict(re.findall(r"(\w+)=(\S+)", head))
            verdict, _, rest = tail.partition(" ")
            fields["verdict"] = verdict
            fields["reasons"] = rest.strip().split(",") if rest.strip() else []
            if any(name not in fields for name in FIELDS):
                unusable(f"unread line in {path}: {line[:80]}")
            if verdict not in ("PASS", "FAIL") or fields["stage"] not in STAGES:
                unusable(f"unread verdict or stage in {path}: {line[:80]}")
            if (verdict == "FAIL") != bool(fields["reasons"]):
                unusable(f"verdict and reasons disagree in {path}: {line[:80]}")
            trials.append(fields)
        elif line.startswith(("NOTE ", "SUMMARY ")) or TRAILER.match(line) or not line.strip():
            continue
        else:
            unusable(f"unread line in {path}: {line[:80]}")
    if len(trials) != int(summary.group(1)):
        unusable(f"{path} holds {len(trials)} trials, its bench counted {summary.group(1)}")
    return trials


def span(trials, name):
    values = [float(t[name]) for t in trials]
    return f"{min(values):.3f} to {max(values):.3f} ns"


def main():
    arguments = sys.argv[1:]
    mutant = bool(arguments) and arguments[0] == "--mutant"
    if mutant:
        arguments = arguments[1:]
    if len(arguments) < 2:
        unusable(__doc__.strip())
    run_dir, phases = arguments[0], arguments[1:]
    trials = []
    for phase in phases:
        trials += read_trials(os.path.join(run_dir, f"phase_{phase}.log"))

    stages = Counter(t["stage"] for t in trials)
    missing = [stage for stage in STAGES if stages[stage] == 0]
    if missing and not mutant:
        unusable(f"no trials of stage {', '.join(missing)}")

    fails = [t for t in trials if t["verdict"] == "FAIL"]
    print(f"trials {len(trials)} fails {len(fails)} clk phases {len(phases)}")

    # Stage against prediction, outcome and verdict
    print()
    print("stage         predict   trials  complete  dropped  other  pass   fail")
    for stage in STAGES:
        group = [t for t in trials if t["stage"] == stage]
        outcomes = Counter(t["outcome"] for t in group)
        passed = sum(t["verdict"] == "PASS" for t in group)
        predict = "complete" if stage in COMPLETING else "dropped"
        print(f"{stage:<13} {predict:<9} {len(group):<7} {outcomes['complete']:<9} "
              f"{outcomes['dropped']:<8} {outcomes['other']:<6} {passed:<6} {len(group) - passed}")

    # Stage against pulse width
    widths = sorted({float(t["w"]) for t in trials})
    print()
    print("stage         " + "".join(f"w={w:<7g}" for w in widths))
    for stage in STAGES:
        counts = Counter(float(t["w"]) for t in trials if t["stage"] == stage)
        print(f"{stage:<13} " + "".join(f"{counts[w]:<9}" for w in widths))

    print()
    print("fail kinds")
    kinds = Counter((reason_kind(r), t["stage"]) for t in fails for r in t["reasons"])
    if not kinds:
        print("none")
    for (reason, stage), number in sorted(kinds.items()):
        print(f"{reason} {stage} {number}")

    # Observations behind the verdicts
    print()
    print("coverage")
    for name, label in (("copy", "clk copy from the second edge after the arrival"),
                        ("job", "job with its header between take and defaults"),
                        ("after", "first job after cfg_pending falls"),
                        ("takes", "copies taken in clk from the arrival on")):
        for value, number in sorted(Counter(t[name] for t in trials).items()):
            print(f"{label}, {value}: {number}")
    print(f"reset reaches clk after the fall: {span(trials, 'arrival_ns')}")
    print(f"header of the job between after the fall: {span(trials, 'header_ns')}")
    print(f"defaults taken in clk after the rise: {span(trials, 'default_ns')}")

    sys.exit(1 if fails else 0)


if __name__ == "__main__":
    main()
