#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : cclm_params testbench vectors from the model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.cclm import model_sets, sample_set  # noqa: E402
from model.downsample import neighbour_luma  # noqa: E402
from model.job import SIZES, Job, size_code  # noqa: E402

ADDRESSES  = 128
LEFT_BASE  = 64
END_MARKER = 0xFFFFFFFF

KINDS = ("random", "flat_luma", "flat_chroma", "steep", "ties", "linear", "extremes", "one_high")


# ----------------------------------------------------------------------------
# Neighbour data
# ----------------------------------------------------------------------------

def luma_values(kind, count, rng):
    if kind == "flat_luma":
        return [rng.randrange(1024)] * count
    if kind == "steep":
        base = rng.randrange(1022)
        return [base + rng.randrange(2) for _ in range(count)]
    if kind == "ties":
        levels = rng.sample(range(1024), 3)
        return [rng.choice(levels) for _ in range(count)]
    if kind == "extremes":
        return [rng.choice((0, 1023)) for _ in range(count)]
    if kind == "one_high":
        base = rng.randrange(1000)
        values = [base] * count
        values[rng.randrange(count)] = base + 1 + rng.randrange(23)
        return values
    return [rng.randrange(1024) for _ in range(count)]


def chroma_values(kind, luma, rng):
    if kind == "flat_chroma":
        return [rng.randrange(1024)] * len(luma)
    if kind == "linear":
        gain = rng.uniform(-4.0, 4.0)
        offset = rng.randrange(-512, 1024)
        return [min(max(int(gain * value + offset + rng.randrange(-8, 9)), 0), 1023) for value in luma]
    if kind == "extremes":
        return [rng.choice((0, 1023)) for _ in luma]
    return [rng.randrange(1024) for _ in luma]


def make_job(n, avail_top, avail_left, kind, rng):
    count = 4 * n + 1
    job = Job(n=n, luma_mode=0, lambda_=0, tag=0, avail_top=avail_top,
              avail_left=avail_left, ctu_top=rng.randrange(2))

    # Six equal taps give that value as nY, whatever the filter
    if kind == "random":
        job.neighbour_window = [[rng.randrange(1024) for _ in range(6)] for _ in range(count)]
    else:
        job.neighbour_window = [[value] * 6 for value in luma_values(kind, count, rng)]

    luma = [window[1] for window in job.neighbour_window]
    job.neighbour_cb = chroma_values(kind, luma, rng)
    job.neighbour_cr = chroma_values(kind, luma, rng)
    return job


def memory_words(job, rng):
    """nbr_cclm contents; unused addresses hold noise."""
    words = [rng.getrandbits(64) for _ in range(ADDRESSES)]
    top_luma, left_luma = neighbour_luma(job)
    _, top_cb, left_cb = job.references("cb")
    _, top_cr, left_cr = job.references("cr")
    for position in range(2 * job.n):
        words[position] = top_luma[position] | top_cb[position] << 16 | top_cr[position] << 32
        words[LEFT_BASE + position] = left_luma[position] | left_cb[position] << 16 | left_cr[position] << 32
    return words


# ----------------------------------------------------------------------------
# Packing as model_set_t
# ----------------------------------------------------------------------------

def pack_model(model):
    a, k, b = model
    return (a & 0x1F) << 19 | k << 15 | (b & 0x7FFF)


def pack_set(entry):
    if entry is None:
        return 0
    mean, cb_low, cb_high, cr_low, cr_high = entry
    value = mean
    for model in (cb_low, cb_high, cr_low, cr_high):
        value = value << 24 | pack_model(model)
    return value


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def coverage_bins(job, sets):
    """Names of the corner cases that a job's expected sets reach."""
    bins = set()
    for candidate, entry in zip(range(5, 11), sets):
        if entry is None:
            bins.add("unavailable")
            continue
        models = entry[1:]
        if any(model[:2] == (0, 0) for model in models):
            bins.add("equal luma")
        if any(model[0] == 0 and model[1] > 0 for model in models):
            bins.add("diffC zero")
        if any(model[1] == 1 and abs(model[0]) == 15 for model in models):
            bins.add("k clamp")
        if candidate >= 8:
            luma = [sample[0] for sample in sample_set(job, candidate, every=True)]
            if max(luma) == min(luma):
                bins.add("class 1 empty")
    return bins


COVERAGE = ("unavailable", "equal luma", "diffC zero", "k clamp", "class 1 empty")


# ----------------------------------------------------------------------------
# Job list
# ----------------------------------------------------------------------------

def availability_counts(n, rng):
    return [0, n, rng.randrange(n + 1, 2 * n), 2 * n]


def job_list(rng, repeats, kinds):
    jobs = []
    for _ in range(repeats):
        for n in SIZES:
            for kind in kinds:
                for top in availability_counts(n, rng):
                    for left in availability_counts(n, rng):
                        jobs.append((n, top, left, kind))
    rng.shuffle(jobs)
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repeats", type=int, default=1)
    parser.add_argument("--kinds", nargs="+", choices=KINDS, default=KINDS)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    job_lines, memory_lines, expected_lines = [], [], []
    hits = dict.fromkeys(COVERAGE, 0)
    for index, (n, top, left, kind) in enumerate(job_list(rng, args.repeats, args.kinds)):
        job = make_job(n, top, left, kind, rng)
        sets = model_sets(job)
        for name in coverage_bins(job, sets):
            hits[name] += 1

        # Slots alternate; banks alternate with a phase that flips now and then
        slot = index % 2
        bank = slot ^ ((index // 97) % 2)
        mask = sum(1 << c for c, entry in enumerate(sets) if entry is not None)
        job_lines.append(f"{size_code(n) << 24 | top << 16 | left << 8 | bank << 7 | slot << 6 | mask:08x}")
        memory_lines += [f"{word:016x}" for word in memory_words(job, rng)]
        expected_lines += [f"{pack_set(entry):027x}" for entry in sets]

    job_lines.append(f"{END_MARKER:08x}")
    (args.out / "jobs.hex").write_text("\n".join(job_lines) + "\n")
    (args.out / "memory.hex").write_text("\n".join(memory_lines) + "\n")
    (args.out / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    print(f"{len(job_lines) - 1} jobs written to {args.out}")
    print("jobs reaching each case: " + ", ".join(f"{name} {count}" for name, count in hits.items()))
    missed = [name for name, count in hits.items() if count == 0]
    if missed:
        sys.exit("vectors miss: " + ", ".join(missed))


if __name__ == "__main__":
    main()
