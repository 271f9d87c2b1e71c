#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : intra_predictor testbench vectors from the model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.cclm import ONE_MODEL, apply_model   # noqa: E402
from model.job import SIZES, size_code          # noqa: E402
from model.predict import predict_intra         # noqa: E402

MODES      = range(67)
LEFT_BASE  = 64
LATENCY    = 5
DSY_DELAY  = 2
SET_COUNT  = 12

REFERENCE_KINDS = ("random", "extremes", "flat", "ramp", "steps")

# row_control_t fields, most significant first
ROW_FIELDS = (
    ("valid", 1), ("cand", 4), ("mode", 7), ("size", 2), ("x0", 5), ("y", 5),
    ("slot", 1), ("block_first", 1), ("block_last", 1), ("cand_first", 1),
    ("cand_last", 1), ("job_last", 1), ("eligible", 1), ("lambda", 16),
    ("cand_bits", 6), ("coding_bits", 24), ("joint_sign", 1), ("tag", 6),
)


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

def pack_row(fields):
    value = 0
    for name, width in ROW_FIELDS:
        value = value << width | (fields[name] & ((1 << width) - 1))
    return value


def pack_model(model):
    a, k, b = model
    return (a & 0x1F) << 19 | k << 15 | (b & 0x7FFF)


def pack_set(mean, cb_low, cb_high, cr_low, cr_high):
    value = mean
    for model in (cb_low, cb_high, cr_low, cr_high):
        value = value << 24 | pack_model(model)
    return value


def pack_lanes(values):
    return sum(value << (10 * lane) for lane, value in enumerate(values))


def pack_cycle(cycle):
    row = cycle.get("row", 0)
    return (row << 116 | cycle.get("dsy", 0) << 76 | cycle.get("next_sets", 0) << 75
            | cycle.get("load_start", 0) << 74 | cycle.get("load_size", 0) << 72
            | cycle.get("write_valid", 0) << 71 | cycle.get("write_address", 0) << 64
            | cycle.get("write_data", 0))


# ----------------------------------------------------------------------------
# Reference lines
# ----------------------------------------------------------------------------

def reference_line(kind, count, rng):
    if kind == "extremes":
        return [rng.choice((0, 1023)) for _ in range(count)]
    if kind == "flat":
        return [rng.randrange(1024)] * count
    if kind == "ramp":
        start, step = rng.randrange(1024), rng.choice((-37, -5, 3, 29))
        return [min(max(start + step * index, 0), 1023) for index in range(count)]
    if kind == "steps":
        levels = rng.sample(range(1024), 3)
        return [rng.choice(levels) for _ in range(count)]
    return [rng.randrange(1024) for _ in range(count)]


def make_references(n, kind, rng):
    """(corner, top, left) per plane, 2N positions per line."""
    planes = []
    for _ in range(2):
        line = reference_line(kind, 4 * n + 1, rng)
        planes.append((line[0], line[1:2 * n + 1], line[2 * n + 1:]))
    return planes


def load_cycles(n, planes, rng):
    """Engine order: corner, top pairs, left positions; start with the corner."""
    (corner_cb, top_cb, left_cb), (corner_cr, top_cr, left_cr) = planes
    words = [(0, corner_cb | corner_cr << 16 | rng.getrandbits(32) << 32)]
    for pair in range(n):
        words.append((1 + pair, top_cb[2 * pair] | top_cr[2 * pair] << 16
                      | top_cb[2 * pair + 1] << 32 | top_cr[2 * pair + 1] << 48))
    for position in range(2 * n):
        words.append((LEFT_BASE + position, left_cb[position] | left_cr[position] << 16
                      | rng.getrandbits(32) << 32))
    cycles = []
    for index, (address, data) in enumerate(words):
        cycles.append({"load_start": int(index == 0), "load_size": size_code(n), "write_valid": 1,
                       "write_address": address, "write_data": data})
    return cycles


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def block_rows(n):
    """(x0, y) in engine order: 4 x 4 blocks in raster order, four rows each."""
    for block_y in range(0, n, 4):
        for x0 in range(0, n, 4):
            for line in range(4):
                yield x0, block_y + line


def row_fields(n, cand, mode, slot, x0, y, rng):
    fields = {name: rng.getrandbits(width) for name, width in ROW_FIELDS}
    fields.update(valid=1, cand=cand, mode=mode, size=size_code(n), x0=x0, y=y, slot=slot)
    return fields


def angular_candidate(mode, rng):
    if mode in (0, 50, 18, 1):
        return (0, 50, 18, 1).index(mode)
    if mode == 66:
        return rng.randrange(5)
    return 4


def random_model(rng):
    a = rng.randrange(-15, 16)
    k = rng.randrange(14)
    if rng.random() < 0.1:
        a, k = 0, 0
    return a, k, rng.randrange(-7672, 8697)


def random_sets(rng):
    """Model sets [slot][cand - 5]; the first three of each slot have one model."""
    sets = []
    for _ in range(2):
        for index in range(6):
            cb_low, cr_low = random_model(rng), random_model(rng)
            if index < 3:
                sets.append((ONE_MODEL, cb_low, cb_low, cr_low, cr_low))
            else:
                sets.append((rng.randrange(1024), cb_low, random_model(rng), cr_low, random_model(rng)))
    return sets


def luma_value(mean, rng):
    choice = rng.random()
    if choice < 0.1:
        return mean
    if choice < 0.2:
        return rng.choice((0, 1023, min(mean + 1, 1023), max(mean - 1, 0)))
    return rng.randrange(1024)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

class Schedule:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.position = 0
        self.expected = []
        self.set_groups = []

    def cycle(self, index):
        while len(self.cycles) <= index:
            self.cycles.append({})
        return self.cycles[index]

    def idle(self, count=1):
        self.position += count
        self.cycle(self.position - 1)

    def issue(self, fields, cb, cr, dsy=None):
        self.cycle(self.position)["row"] = pack_row(fields)
        if dsy is not None:
            self.cycle(self.position + DSY_DELAY)["dsy"] = pack_lanes(dsy)
        self.expected.append(pack_lanes(cr) << 40 | pack_lanes(cb))
        self.position += 1
        if self.rng.random() < 0.02:
            self.idle(self.rng.randrange(1, 4))

    def overlay(self, start, extra):
        """Merge load cycles into the schedule from cycle start on."""
        for offset, cycle in enumerate(extra):
            self.cycle(start + offset).update(cycle)


def angular_job(schedule, n, planes, rng):
    for mode in MODES:
        cand = angular_candidate(mode, rng)
        pred = [predict_intra(mode, corner, top, left, n) for corner, top, left in planes]
        for x0, y in block_rows(n):
            fields = row_fields(n, cand, mode, rng.randrange(2), x0, y, rng)
            schedule.issue(fields, pred[0][y][x0:x0 + 4], pred[1][y][x0:x0 + 4])


def linear_model_job(schedule, n, sets, rng):
    """Candidates 5 .. 10 in order, one slot; returns the cycle of the first row."""
    first = schedule.position
    slot = rng.randrange(2)
    for cand in range(5, 11):
        mean, cb_low, cb_high, cr_low, cr_high = sets[6 * slot + cand - 5]
        for x0, y in block_rows(n):
            dsy = [luma_value(mean, rng) for _ in range(4)]
            cb = apply_model([dsy], mean, cb_low, cb_high)[0]
            cr = apply_model([dsy], mean, cr_low, cr_high)[0]
            schedule.issue(row_fields(n, cand, rng.choice((81, 82, 83)), slot, x0, y, rng), cb, cr, dsy)
    return first


def build(rng, repeats):
    schedule = Schedule(rng)
    schedule.idle(4)
    jobs = [(n, kind) for _ in range(repeats) for n in SIZES for kind in REFERENCE_KINDS]
    rng.shuffle(jobs)

    planes = make_references(jobs[0][0], jobs[0][1], rng)
    load = load_cycles(jobs[0][0], planes, rng)
    schedule.overlay(schedule.position, load)
    schedule.idle(len(load) + LATENCY + 2)

    for index, (n, kind) in enumerate(jobs):
        angular_job(schedule, n, planes, rng)

        # New model sets once the previous linear-model rows have left
        schedule.idle(LATENCY + 1)
        sets = random_sets(rng)
        schedule.set_groups.append(sets)
        schedule.cycle(schedule.position - 1)["next_sets"] = 1
        first = linear_model_job(schedule, n, sets, rng)

        # The next job's lines load while the linear-model rows run
        if index + 1 < len(jobs):
            next_n, next_kind = jobs[index + 1]
            planes = make_references(next_n, next_kind, rng)
            load = load_cycles(next_n, planes, rng)
            start = first + LATENCY + 2
            schedule.overlay(start, load)
            schedule.idle(max(0, start + len(load) + LATENCY + 2 - schedule.position))
    schedule.idle(LATENCY + 4)
    return schedule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repeats", type=int, default=2)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one bit of this expected row, to see the bench fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    schedule = build(rng, args.repeats)
    if 0 <= args.corrupt < len(schedule.expected):
        schedule.expected[args.corrupt] ^= 1 << rng.randrange(80)

    (args.out / "cycles.hex").write_text("".join(f"{pack_cycle(cycle):050x}\n" for cycle in schedule.cycles))
    (args.out / "expected.hex").write_text("".join(f"{value:020x}\n" for value in schedule.expected))
    (args.out / "models.hex").write_text("".join(f"{pack_set(*entry):027x}\n"
                                                 for group in schedule.set_groups for entry in group))
    print(f"{len(schedule.cycles)} cycles, {len(schedule.expected)} rows, "
          f"{len(schedule.set_groups)} model groups written to {args.out}")


if __name__ == "__main__":
    main()
