#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench case generator
# ============================================================================

import math
import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path[0] = str(Path(__file__).resolve().parent.parent)

from model.block import CAND_MASK, CODING_BITS, ID, JOINT_CTRL, MODE_BITS0, MODE_BITS1, MODE_BITS2, STATUS
from model.job import Job
from model.predict import ANGLE, predict_intra
from model.stimulus import write_case

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def clip(value):
    return min(max(int(round(value)), 0), 1023)


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

class Scene:
    """Luma and chroma of the picture area around one block, in block coordinates."""

    def __init__(self, rng, n, kind, level=512, mode=None):
        self.rng, self.n, self.kind, self.mode = rng, n, kind, mode
        luma_columns, luma_rows = range(-4, 4 * n), range(-2, 4 * n)
        chroma_range = range(-1, 2 * n)

        # Luma
        shape = self.luma_shape(level)
        self.luma = {(x, y): shape(x, y) for y in luma_rows for x in luma_columns}

        # Chroma, mostly from co-located luma
        self.cb, self.cr = {}, {}
        for plane in (self.cb, self.cr):
            maps = [self.chroma_map() for _ in range(2)]
            noise = 0 if kind in ("flat", "column", "bands") else rng.choice((2, 4, 8))
            gradient = (0, 0) if kind in ("flat", "bands") else (rng.uniform(-4, 4), rng.uniform(-4, 4))
            texture = self.texture() if kind == "directional" else None
            for y in chroma_range:
                for x in chroma_range:
                    mean = (self.luma[2 * x, 2 * y] + self.luma[2 * x + 1, 2 * y]
                            + self.luma[2 * x, 2 * y + 1] + self.luma[2 * x + 1, 2 * y + 1]) / 4
                    if kind == "noise":
                        plane[x, y] = rng.randrange(1024)
                    elif kind == "flat":
                        plane[x, y] = level
                    elif texture:
                        plane[x, y] = clip(texture(x, y) + rng.gauss(0, noise))
                    else:
                        alpha, beta = maps[self.region(2 * x, 2 * y)]
                        shade = gradient[0] * x + gradient[1] * y
                        plane[x, y] = clip(alpha * mean + beta + shade + rng.gauss(0, noise))

    def luma_shape(self, level):
        rng, n = self.rng, self.n
        kind = self.kind
        if kind == "flat":
            return lambda x, y: level
        if kind == "noise":
            return lambda x, y: rng.randrange(1024)
        if kind == "bands":
            levels = rng.sample((200, 300, 400, 500, 600), 3)
            return lambda x, y: levels[(y // 2) % 3]

        base = rng.uniform(250, 750)
        slope_x, slope_y = rng.uniform(-6, 6) / n, rng.uniform(-6, 6) / n
        angle = rng.uniform(0, math.pi)
        period = rng.uniform(5, 3 * n)
        amplitude = {"smooth": rng.uniform(10, 80), "stripes": rng.uniform(150, 400),
                     "regions": rng.uniform(5, 30), "column": 20, "directional": 10}[kind]
        direction = (math.cos(angle), math.sin(angle))
        self.edge = (rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(0.5, 1.5) * n)
        step = (1 if base < 512 else -1) * rng.uniform(150, 350)

        def shape(x, y):
            value = base + slope_x * x * 8 + slope_y * y * 8
            value += amplitude * math.sin(2 * math.pi * (direction[0] * x + direction[1] * y) / period)
            if kind == "regions" and self.region(x, y):
                value += step
            if kind == "column" and x == 0 and y >= 0:
                value = 1023 if (y // 2) % 2 else 0
            return clip(value + rng.gauss(0, 3))
        return shape

    def texture(self):
        """Chroma ridges along the prediction direction of the scene's mode, unrelated to luma."""
        rng = self.rng
        angle = ANGLE.get(self.mode, 0) / 32
        vertical = self.mode is None or self.mode >= 34
        period = rng.uniform(3, 12)
        base, amplitude, phase = rng.uniform(300, 700), rng.uniform(60, 200), rng.uniform(0, 2 * math.pi)

        def ridge(x, y):
            along = x + angle * (y + 1) if vertical else y + angle * (x + 1)
            return base + amplitude * math.sin(2 * math.pi * along / period + phase)
        return ridge

    def region(self, x, y):
        if self.kind != "regions":
            return 0
        a, b, c = self.edge
        return int(a * x + b * y > c * (abs(a) + abs(b)) / 2)

    def chroma_map(self):
        alpha = self.rng.uniform(-0.8, 0.8)
        return alpha, 512 - alpha * 512 + self.rng.uniform(-100, 100)


# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

def substitute(values, flags):
    """H.266 clause 8.4.5.2.8 on a reference line listed from bottom-left to top-right."""
    if not any(flags):
        return [512] * len(values)
    out = list(values)
    if not flags[0]:
        out[0] = values[flags.index(True)]
    for position in range(1, len(out)):
        if not flags[position]:
            out[position] = out[position - 1]
    return out


def make_job(rng, n, luma_mode, lambda_, tag, avail_top, avail_left, ctu_top=0,
             kind="smooth", level=512, original=None):
    scene = Scene(rng, n, kind, level, luma_mode)
    luma = scene.luma

    def garbage():
        return rng.randrange(1024)

    # Luma windows, with garbage where the source has no samples
    corner_window = [garbage() for _ in range(6)]
    top_windows, left_windows = [], []
    for x in range(2 * n):
        window = [luma[2 * x + dx, row] for row in (-2, -1) for dx in (-1, 0, 1)]
        if x >= avail_top:
            window = [garbage() for _ in range(6)]
        if ctu_top:
            window[0:3] = [garbage() for _ in range(3)]
        if x == 0 and avail_left == 0:
            window[0], window[3] = garbage(), garbage()
        top_windows.append(window)
    for y in range(2 * n):
        window = [luma[dx, row] for row in (2 * y, 2 * y + 1) for dx in (-3, -2, -1)]
        if y >= avail_left:
            window = [garbage() for _ in range(6)]
        left_windows.append(window)

    # Chroma references, substituted
    order = [(-1, y) for y in reversed(range(2 * n))] + [(-1, -1)] + [(x, -1) for x in range(2 * n)]
    flags = ([y < avail_left for y in reversed(range(2 * n))] + [avail_top > 0 and avail_left > 0]
             + [x < avail_top for x in range(2 * n)])
    lines = {}
    for name, plane in (("cb", scene.cb), ("cr", scene.cr)):
        line = substitute([plane[position] for position in order], flags)
        left = list(reversed(line[:2 * n]))
        lines[name] = [line[2 * n]] + line[2 * n + 1:] + left

    # Originals
    original_cb = [[scene.cb[x, y] for x in range(n)] for y in range(n)]
    original_cr = [[scene.cr[x, y] for x in range(n)] for y in range(n)]
    if original == "checker":
        original_cb = [[1023 * ((x + y) & 1) for x in range(n)] for y in range(n)]
        original_cr = [[1023 * (1 - ((x + y) & 1)) for x in range(n)] for y in range(n)]
    elif original == "salt":
        original_cb = [[rng.choice((0, 1023)) for _ in range(n)] for _ in range(n)]
        original_cr = [[rng.choice((0, 1023)) for _ in range(n)] for _ in range(n)]

    return Job(
        n=n, luma_mode=luma_mode, lambda_=lambda_, tag=tag,
        avail_top=avail_top, avail_left=avail_left, ctu_top=ctu_top,
        neighbour_cb=lines["cb"], neighbour_cr=lines["cr"],
        neighbour_window=[corner_window] + top_windows + left_windows,
        original_cb=original_cb, original_cr=original_cr,
        luma=[[luma[x, y] for x in range(2 * n)] for y in range(2 * n)],
    )


def random_availability(rng, n, kind):
    def count():
        return rng.choice((n, 2 * n, rng.randint(n, 2 * n)))
    top, left = count(), count()
    if kind in ("no_top", "none"):
        top = 0
    if kind in ("no_left", "none"):
        left = 0
    return top, left


def write(address, data):
    return ("write", address, data)


def mode_bits_writes(bits):
    values = [0, 0, 0]
    for candidate, value in enumerate(bits):
        values[candidate // 4] |= value << (8 * (candidate % 4))
    return [write(MODE_BITS0, values[0]), write(MODE_BITS1, values[1]), write(MODE_BITS2, values[2])]


def coding_bits_write(bits):
    return write(CODING_BITS, sum(value << (8 * j) for j, value in enumerate(bits)))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_mix():
    rng = random.Random(0x7A11)
    sizes = [4, 8, 16, 8, 32, 4, 16, 8, 4, 32, 8, 16, 4, 8, 16, 4, 32, 8, 4, 16, 8, 4, 16, 8]
    modes = [0, 1, 18, 50, 66, 2, 34, 10, 26, 42, 58, 3, 65, 19, 49, 17, 51, 33, 35, 14, 45, 60, 1, 50]
    rng.shuffle(modes)
    availability = ["full", "random", "no_top", "random", "full", "none", "no_left", "random",
                    "random", "no_left", "full", "random", "no_top", "none", "random", "full",
                    "random", "random", "no_left", "random", "full", "random", "random", "no_top"]
    kinds = ["smooth", "regions", "directional", "smooth", "regions", "noise", "directional", "stripes",
             "regions", "directional", "flat", "smooth", "stripes", "regions", "directional", "flat",
             "stripes", "directional", "regions", "smooth", "directional", "stripes", "regions", "directional"]

    # Special jobs
    specials = {
        5:  dict(kind="flat", level=0),
        8:  dict(kind="flat", level=1023),
        10: dict(kind="flat", level=300, lambda_=0),
        12: dict(original="checker"),
        15: dict(kind="flat", level=700, lambda_=1200),
        16: dict(original="checker", lambda_=0xFFFF),
        21: dict(original="salt"),
    }

    # Writes before job k, and inside job k after that many beats
    before = {
        3:  [write(CAND_MASK, 0x5F3)],
        6:  [write(JOINT_CTRL, 1)],
        9:  mode_bits_writes([5, 1, 7, 2, 9, 0, 3, 12, 6, 4, 8]) + [coding_bits_write([3, 0, 5, 1])],
        12: [write(JOINT_CTRL, 0), write(CAND_MASK, 0x7FF)],
        16: mode_bits_writes([63] * 11) + [coding_bits_write([63, 63, 63, 63])],
        17: mode_bits_writes([2, 3, 3, 3, 1, 3, 4, 4, 4, 5, 5]) + [coding_bits_write([1, 2, 2, 2])],
        19: [write(CAND_MASK, 0x1E7), write(JOINT_CTRL, 1)],
        22: [write(CAND_MASK, 0x7FF), write(JOINT_CTRL, 0)],
    }
    inside = {11: {40: [coding_bits_write([4, 1, 1, 6])]}}

    items = []
    for k, n in enumerate(sizes):
        items += before.get(k, [])
        options = dict(kind=kinds[k], lambda_=rng.choice((rng.randrange(256, 4096), rng.randrange(8192))))
        options.update(specials.get(k, {}))
        top, left = random_availability(rng, n, availability[k])
        job = make_job(rng, n, modes[k], options.pop("lambda_"), (7 * k + 3) % 64, top, left,
                       ctu_top=rng.randrange(2), **options)
        items.append(("job", job, inside.get(k, {})))
    return items


def case_workload():
    rng = random.Random(0x0D16)
    modes = [66, 2, 58, 10, 0, 1, 18, 50, 34, 62, 6, 45, 22, 54]
    kinds = ["directional", "directional", "smooth", "regions", "stripes"]
    items = []
    for k, mode in enumerate(modes):
        top, left = random_availability(rng, 16, "full")
        job = make_job(rng, 16, mode, rng.randrange(256, 4096), 40 + k, top, left,
                       ctu_top=k % 3 == 0, kind=kinds[k % 5])
        items.append(("job", job))
    return items


def case_overlap():
    rng = random.Random(0x0E1A)
    first = make_job(rng, 16, 27, 1500, 11, 32, 24, kind="regions")
    second = make_job(rng, 4, 50, 600, 12, 6, 8, kind="smooth")
    third = make_job(rng, 4, 0, 3000, 13, 8, 5, kind="stripes")
    return [
        ("job", first),
        write(CAND_MASK, 0x3C7),
        *mode_bits_writes([4, 4, 2, 6, 0, 2, 2, 5, 1, 1, 3]),
        ("job", second),
        write(CAND_MASK, 0x6BD),
        *mode_bits_writes([1, 6, 6, 2, 3, 0, 1, 1, 7, 2, 2]),
        ("job", third),
    ]


def case_fabric_reset():
    rng = random.Random(0x0FAB)

    def job(n, mode, tag, kind="smooth"):
        top, left = random_availability(rng, n, "random")
        return make_job(rng, n, mode, rng.randrange(256, 4096), tag, top, left, kind=kind)

    return [
        ("job", job(8, 12, 20)),
        write(CAND_MASK, 0x0F5),
        write(JOINT_CTRL, 1),
        *mode_bits_writes([6, 1, 1, 5, 4, 0, 2, 2, 3, 7, 1]),
        ("job", job(4, 50, 21, "regions")),
        ("job", job(16, 31, 22, "stripes"), {70: [("reset",)]}),
        ("job", job(8, 1, 23, "regions")),
        ("job", job(4, 62, 24)),
        write(CAND_MASK, 0x00F),
        coding_bits_write([9, 0, 0, 9]),
        ("reset",),
        ("job", job(8, 18, 25, "stripes")),
    ]


def case_edge():
    rng = random.Random(0x0ED6)

    def job(n, mode, tag, top, left, **options):
        return make_job(rng, n, mode, options.pop("lambda_", 900), tag, top, left, **options)

    return [
        # Left unavailable, luma column 0 unlike the garbage of column -1
        ("job", job(8, 40, 1, 16, 0, kind="column")),
        ("job", job(16, 5, 2, 20, 0, kind="column", ctu_top=1)),

        # Row two above unlike row one above
        ("job", job(16, 66, 3, 32, 16, kind="stripes", ctu_top=1)),
        ("job", job(8, 2, 4, 8, 13, kind="regions", ctu_top=1)),

        # Top position 0 without its left luma
        ("job", job(4, 60, 17, 4, 0, kind="regions")),
        ("job", job(4, 10, 18, 7, 0, kind="smooth")),
        ("job", job(8, 38, 19, 8, 0, kind="regions", ctu_top=1)),

        # Filtered and projected angles along the content
        ("job", job(4, 64, 22, 8, 8, kind="directional")),
        ("job", job(8, 4, 23, 16, 16, kind="directional")),
        ("job", job(16, 57, 24, 32, 32, kind="directional")),
        ("job", job(8, 30, 25, 16, 16, kind="directional")),
        ("job", job(16, 40, 26, 32, 32, kind="directional")),

        # Luma levels equal to the two-model mean
        ("job", job(8, 26, 20, 8, 12, kind="bands")),
        ("job", job(16, 14, 21, 24, 24, kind="bands")),

        # Counts that are not multiples of four
        ("job", job(4, 7, 5, 5, 7, kind="regions")),
        ("job", job(8, 61, 6, 11, 13)),
        ("job", job(16, 22, 7, 21, 18, kind="stripes")),
        ("job", job(32, 44, 8, 45, 33, kind="regions")),

        # No linear model available
        ("job", job(8, 34, 9, 0, 0)),
        ("job", job(4, 1, 10, 0, 0, kind="stripes")),

        # Masks leaving fewer than three candidates
        write(CAND_MASK, 0x003),
        ("job", job(8, 9, 11, 16, 16)),
        write(CAND_MASK, 0x020),
        ("job", job(4, 56, 12, 0, 0)),
        write(CAND_MASK, 0x400),
        ("job", job(4, 30, 13, 6, 4, kind="regions")),
        write(CAND_MASK, 0x000),
        ("job", job(8, 50, 14, 16, 16)),

        # Unstored bits, read-only and unmapped addresses
        write(CAND_MASK, 0xFFFFFFFF),
        write(JOINT_CTRL, 0xFFFFFFFE),
        write(MODE_BITS0, 0xC1C2C3C4),
        write(ID, 0x00000000),
        write(STATUS, 0xFFFFFFFF),
        write(0x040, 0x00000000),
        ("job", job(8, 18, 15, 12, 16, kind="stripes")),

        # Coding ties on a flat block
        coding_bits_write([5, 1, 1, 1]),
        ("job", job(4, 0, 16, 8, 8, kind="flat", level=400, lambda_=256)),
    ]


def case_far_reference():
    rng = random.Random(0x0FA5)

    # Angular modes that reach the far references
    modes = {
        32: [2, 3, 10, 13, 53, 58, 66],
        16: [2, 5, 56, 66],
    }

    # Each mode runs on a random reference line and then on its complement,
    # so every bit of every reference sample is seen at both levels. The
    # originals equal the derived-mode prediction, whose cost is then the
    # rate alone and moves with any reference sample the mode reads.
    items = []
    tag = 0
    for n in (32, 16):
        for mode in modes[n]:
            lines = {plane: [rng.randrange(1024) for _ in range(4 * n + 1)] for plane in ("cb", "cr")}
            for flip in (0, 1023):
                job = make_job(rng, n, mode, rng.randrange(256, 4096), tag, 2 * n, 2 * n)
                job.neighbour_cb = [sample ^ flip for sample in lines["cb"]]
                job.neighbour_cr = [sample ^ flip for sample in lines["cr"]]
                job.original_cb = predict_intra(mode, *job.references("cb"), n)
                job.original_cr = predict_intra(mode, *job.references("cr"), n)
                items.append(("job", job))
                tag += 1
    return items


CASE_BUILDERS = {
    "mix":           case_mix,
    "workload":      case_workload,
    "overlap":       case_overlap,
    "fabric_reset":  case_fabric_reset,
    "edge":          case_edge,
    "far_reference": case_far_reference,
}


def main(names):
    for name in names or CASE_BUILDERS:
        results = write_case(CASES / name, CASE_BUILDERS[name]())
        print(f"{name:14s} {len(results):3d} jobs")


if __name__ == "__main__":
    main(sys.argv[1:])
