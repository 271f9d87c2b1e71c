#!/usr/bin/env python3
# ============================================================================
# trace.py : per-candidate trace of one job of a test case
# ============================================================================

import argparse
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path[0] = str(Path(__file__).resolve().parent.parent)

from model.block import run_job
from model.cost import STREAMS
from model.rank import unpack_result
from model.stimulus import read_expected, read_lines, replay_jobs

CANDIDATE_NAMES = ("planar", "vertical", "horizontal", "DC", "DM",
                   "LM", "LM-L", "LM-T", "MM", "MM-L", "MM-T")


def format_result(result):
    tag, entries = unpack_result(result)
    text = " ".join(f"{index}/{coding}/{cost:06x}" for index, coding, cost in entries)
    return f"{result:024x}  tag {tag}  {text}"


def print_job(number, job, config, expected, rows, models):
    result, detail = run_job(job, config)
    print(f"job {number}: N {job.n}  tag {job.tag}  luma_mode {job.luma_mode}  lambda {job.lambda_}"
          f"  avail_top {job.avail_top}  avail_left {job.avail_left}  ctu_top {job.ctu_top}")
    print(f"config: mask {config.cand_mask:03x}  sign {config.joint_sign}"
          f"  mode_bits {config.mode_bits}  coding_bits {config.coding_bits}")
    print()

    # Candidates
    header = f"{'c':>2} {'name':10} {'mode':>4} {'elig':>4} " + \
        " ".join(f"{'S_' + name:>8}" for name in STREAMS) + "  " + \
        " ".join(f"{'cost' + str(j):>8}" for j in range(4)) + f"  {'chosen':>8} j"
    print(header)
    for entry in detail["candidates"]:
        mode = "-" if entry["mode"] is None else str(entry["mode"])
        eligible = "yes" if entry["eligible"] else ("off" if entry["available"] else "n/a")
        line = f"{entry['index']:>2} {CANDIDATE_NAMES[entry['index']]:10} {mode:>4} {eligible:>4} "
        if entry["detail"] is None:
            print(line + "(unavailable)")
            continue
        line += " ".join(f"{value:8x}" for value in entry["detail"]["satd"]) + "  "
        line += " ".join(f"{value:8x}" for value in entry["detail"]["costs"])
        print(line + f"  {entry['cost']:8x} {entry['coding']}")
    print()

    # Result
    print(f"model    {format_result(result)}")
    if expected is not None:
        verdict = "same" if expected == result else "DIFFERENT"
        print(f"expected {format_result(expected)}  ({verdict})")

    # Model sets
    if models:
        print()
        print(f"{'c':>2} {'mean':>5}  {'cb_low (a k b)':>16} {'cb_high':>16} {'cr_low':>16} {'cr_high':>16}")
        for candidate, model_set in zip(range(5, 11), detail["model_sets"]):
            if model_set is None:
                print(f"{candidate:>2} (unavailable)")
                continue
            mean, *models_of_set = model_set
            print(f"{candidate:>2} {mean:>5}  " + " ".join(f"{str(m):>16}" for m in models_of_set))

    # Prediction rows
    if rows:
        print()
        for entry in detail["candidates"]:
            if entry["pred_cb"] is None:
                continue
            for y in range(min(rows, job.n)):
                print(f"{entry['index']:>2} y{y:<2} cb " + " ".join(f"{v:4d}" for v in entry["pred_cb"][y])
                      + "   cr " + " ".join(f"{v:4d}" for v in entry["pred_cr"][y]))
    return result


def main():
    parser = argparse.ArgumentParser(description="Trace the candidates of one job of a test case.")
    parser.add_argument("case", help="case folder holding stimulus.txt and expected.txt")
    parser.add_argument("job", nargs="?", type=int, help="job number, counted from 0")
    parser.add_argument("--rows", type=int, default=0, help="prediction rows to print")
    parser.add_argument("--models", action="store_true", help="print the linear-model sets")
    arguments = parser.parse_args()

    folder = Path(arguments.case)
    jobs = list(replay_jobs(read_lines(folder / "stimulus.txt")))
    expected_path = folder / "expected.txt"
    expected = read_expected(expected_path) if expected_path.exists() else []

    if arguments.job is None:
        for number, (job, config) in enumerate(jobs):
            result, _ = run_job(job, config)
            print(f"{number:3d}  N {job.n:2d}  tag {job.tag:2d}  mode {job.luma_mode:2d}  "
                  f"{format_result(result)}")
        return

    if not 0 <= arguments.job < len(jobs):
        parser.error(f"the case has jobs 0 to {len(jobs) - 1}")
    job, config = jobs[arguments.job]
    reference = expected[arguments.job] if arguments.job < len(expected) else None
    print_job(arguments.job, job, config, reference, arguments.rows, arguments.models)


if __name__ == "__main__":
    main()
