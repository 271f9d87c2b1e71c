#!/usr/bin/env python3
# ============================================================================
# vectors.py : stimulus and expected vectors for the cost benches
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.cost import CODINGS, COST_MAX, candidate_cost  # noqa: E402
from model.rank import pack_result, rank_best3  # noqa: E402

# Pipeline latencies from an input cycle to the output cycle
COST_UNIT_LATENCY   = 8
COST_SELECT_LATENCY = 2
RANK_LATENCY        = 1
OUTPUT_LATENCY      = 1

SIZES = (4, 8, 16, 32)


# ============================================================================
# Bit packing
# ============================================================================

def pack(fields):
    """Concatenate (value, width) pairs, first pair most significant."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def pack_lanes(values, width):
    return pack([(value, width) for value in reversed(values)])


def candidate_cost_word(cand, coding, cost, eligible, job_last, tag):
    return pack([(cand, 4), (coding, 2), (cost, 24), (eligible, 1), (job_last, 1), (tag, 6)])


def write_lines(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def corrupt(expected, valid_bit, rng):
    """Flip one data bit of one valid expected word."""
    hits = [i for i, word in enumerate(expected) if (word >> valid_bit) & 1]
    index = rng.choice(hits)
    expected[index] ^= 1 << rng.randrange(valid_bit)


# ============================================================================
# Candidate data
# ============================================================================

def plane(n, rng, low, high):
    return [[rng.randint(low, high) for _ in range(n)] for _ in range(n)]


def candidate_planes(n, style, rng):
    """pred_cb, pred_cr, orig_cb, orig_cr for one candidate."""
    if style == "random":
        return [plane(n, rng, 0, 1023) for _ in range(4)]
    if style == "near":
        pred_cb = plane(n, rng, 8, 1015)
        pred_cr = plane(n, rng, 8, 1015)
        orig_cb = [[value + rng.randint(-8, 8) for value in row] for row in pred_cb]
        orig_cr = [[value + rng.randint(-8, 8) for value in row] for row in pred_cr]
        return [pred_cb, pred_cr, orig_cb, orig_cr]
    if style == "exact":
        pred_cb = plane(n, rng, 0, 1023)
        pred_cr = plane(n, rng, 0, 1023)
        return [pred_cb, pred_cr, [row[:] for row in pred_cb], [row[:] for row in pred_cr]]
    if style == "cb_exact":
        pred_cb = plane(n, rng, 0, 1023)
        return [pred_cb, plane(n, rng, 0, 1023), [row[:] for row in pred_cb], plane(n, rng, 0, 1023)]
    if style == "extreme":
        # Full-scale residuals of opposite or equal signs in a Hadamard pattern
        flip_cr = rng.random() < 0.5
        pattern = [[((x ^ y) >> rng.choice((0, 1))) & 1 for x in range(n)] for y in range(n)]
        pred_cb = [[1023 * bit for bit in row] for row in pattern]
        orig_cb = [[1023 * (1 - bit) for bit in row] for row in pattern]
        if flip_cr:
            pred_cr, orig_cr = orig_cb, pred_cb
        else:
            pred_cr, orig_cr = pred_cb, orig_cb
        return [pred_cb, pred_cr, orig_cb, orig_cr]
    if style == "rails":
        return [plane(n, rng, 0, 1) if i < 2 else plane(n, rng, 1022, 1023) for i in range(4)]
    raise ValueError(style)


STYLES = ("random", "near", "exact", "cb_exact", "extreme", "rails")


# ============================================================================
# cost_unit
# ============================================================================

def row_control_word(valid, cand, mode, size, x0, y, slot, block_first, block_last,
                     cand_first, cand_last, job_last, eligible, lambda_, cand_bits,
                     coding_bits, joint_sign, tag):
    return pack([(valid, 1), (cand, 4), (mode, 7), (size, 2), (x0, 5), (y, 5), (slot, 1),
                 (block_first, 1), (block_last, 1), (cand_first, 1), (cand_last, 1),
                 (job_last, 1), (eligible, 1), (lambda_, 16), (cand_bits, 6),
                 (pack_lanes(coding_bits, 6), 24), (joint_sign, 1), (tag, 6)])


def cost_unit_job(n, rng, job_number, bits_kind):
    size = SIZES.index(n)
    sign = rng.randint(0, 1)
    lambda_ = rng.choice((0, 1, 256, 65535, rng.randint(0, 65535)))
    mode_bits = [rng.randint(0, 63) for _ in range(11)]
    if bits_kind == "tie":
        coding_bits = [rng.randint(0, 63)] * 4
    elif bits_kind == "favour":
        # A heavy rate on three codings brings the distortion of the fourth out
        lambda_ = 65535
        coding_bits = [63] * 4
        coding_bits[rng.randrange(4)] = 0
    else:
        coding_bits = [rng.randint(0, 63) for _ in range(4)]
    mask = rng.randint(0, 2047)
    tag = rng.randint(0, 63)
    rows = []
    results = []
    for cand in range(11):
        style = rng.choice(STYLES)
        pred_cb, pred_cr, orig_cb, orig_cr = candidate_planes(n, style, rng)
        cost, coding, _ = candidate_cost(pred_cb, pred_cr, orig_cb, orig_cr, n, lambda_,
                                         mode_bits[cand], coding_bits, sign)
        eligible = (mask >> cand) & 1
        job_last = int(cand == 10)
        count = n * n // 4
        index = 0
        for block_y in range(0, n, 4):
            for block_x in range(0, n, 4):
                for line in range(4):
                    y = block_y + line
                    control = row_control_word(
                        1, cand, rng.randint(0, 127), size, block_x, y, job_number & 1,
                        int(line == 0), int(line == 3), int(index == 0), int(index == count - 1),
                        job_last, eligible, lambda_, mode_bits[cand], coding_bits, sign, tag)
                    data = pack([(pack_lanes(pred_cb[y][block_x:block_x + 4], 10), 40),
                                 (pack_lanes(pred_cr[y][block_x:block_x + 4], 10), 40),
                                 (pack_lanes(orig_cb[y][block_x:block_x + 4], 10), 40),
                                 (pack_lanes(orig_cr[y][block_x:block_x + 4], 10), 40)])
                    rows.append((control << 160) | data)
                    index += 1
        results.append(candidate_cost_word(cand, coding, cost, eligible, job_last, tag))
    return rows, results


def cost_unit_vectors(args, rng):
    stimulus = []
    expected = []
    sizes = [4, 8, 16, 32, 4, 32, 8, 16, 4, 4, 8] + [rng.choice(SIZES) for _ in range(args.jobs)]
    for job_number, n in enumerate(sizes):
        # Some jobs follow with no gap, others after idle rows with noise
        for _ in range(rng.choice((0, 0, 1, 5))):
            idle = rng.getrandbits(244) & ~(1 << 243)
            stimulus.append(idle)
        rows, results = cost_unit_job(n, rng, job_number, ("random", "tie", "favour")[job_number % 3])
        last_rows = []
        for offset in range(0, len(rows), n * n // 4):
            last_rows.append(len(stimulus) + offset + n * n // 4 - 1)
        stimulus.extend(rows)
        for cycle, word in zip(last_rows, results):
            expected.append((cycle + COST_UNIT_LATENCY, word))
    stimulus.extend([0] * (COST_UNIT_LATENCY + 4))
    expected_words = [0] * len(stimulus)
    for cycle, word in expected:
        expected_words[cycle] = (1 << 38) | word
    return stimulus, 244, expected_words, 39


# ============================================================================
# cost_select
# ============================================================================

def cost_select_vectors(args, rng):
    stimulus = []
    expected = {}
    for _ in range(args.jobs * 20):
        blocks = rng.choice((1, 2, 4, 16, 64, rng.randint(1, 120)))
        scale = rng.choice(("small", "large", "full"))
        lambda_ = rng.randint(0, 65535)
        bits = [rng.randint(0, 126) for _ in range(4)]
        rate = [(lambda_ * value) >> 8 for value in bits]
        cand = rng.randint(0, 10)
        eligible = rng.randint(0, 1)
        job_last = rng.randint(0, 1)
        tag = rng.randint(0, 63)
        totals = [0] * 5
        for block in range(blocks):
            if scale == "small":
                satd = [rng.randint(0, 300) for _ in range(5)]
            elif scale == "large":
                satd = [rng.randint(0, 0x3FFFF) for _ in range(5)]
            else:
                satd = [rng.choice((0x3FFFF, rng.randint(0, 0x3FFFF))) for _ in range(5)]
            totals = [total + value for total, value in zip(totals, satd)]
            last = int(block == blocks - 1)
            if last:
                cycle = len(stimulus)
            stimulus.append(pack([(1, 1), (int(block == 0), 1), (last, 1)]
                                 + [(value, 18) for value in reversed(satd)]
                                 + [(value, 15) for value in reversed(rate)]
                                 + [(cand, 4), (eligible, 1), (job_last, 1), (tag, 6)]))
            for _ in range(rng.choice((0, 0, 1, 3))):
                stimulus.append(rng.getrandbits(165) >> 1)
        # Staged saturation of streams, distortion and cost, as the model has it
        satd = [min(total, COST_MAX) for total in totals]
        distortion = [min(satd[first] + satd[second], COST_MAX) for first, second in CODINGS]
        costs = [min(distortion[j] + rate[j], COST_MAX) for j in range(4)]
        best = min(costs)
        word = candidate_cost_word(cand, costs.index(best), best, eligible, job_last, tag)
        expected[cycle + COST_SELECT_LATENCY] = (1 << 38) | word
    stimulus.extend([0] * 4)
    return stimulus, 165, [expected.get(cycle, 0) for cycle in range(len(stimulus))], 39


# ============================================================================
# rank_best3
# ============================================================================

def rank_vectors(args, rng):
    stimulus = []
    expected = []
    reset_cycles = set()
    for job in range(args.jobs * 30):
        tag = rng.randint(0, 63)
        kind = rng.choice(("random", "ties", "few", "none", "saturated"))
        costs = []
        for cand in range(11):
            if kind == "ties":
                value = rng.choice((5, 5, 9, 0))
            elif kind == "saturated":
                value = rng.choice((0xFFFFFF, 0xFFFFFE, 0xFFFFFF))
            else:
                value = rng.randint(0, 0xFFFFFF)
            eligible = rng.random() < {"few": 0.15, "none": 0.0}.get(kind, 0.7)
            costs.append((value, rng.randint(0, 3), int(eligible)))
        for cand, (value, coding, eligible) in enumerate(costs):
            last_cycle = len(stimulus)
            stimulus.append((1, candidate_cost_word(cand, coding, value, eligible,
                                                    int(cand == 10), tag)))
            for _ in range(rng.choice((0, 0, 0, 1, 3))):
                stimulus.append((0, rng.getrandbits(38)))
        entries = rank_best3([(value, coding) if eligible else None
                              for value, coding, eligible in costs])
        expected.append((last_cycle + RANK_LATENCY, pack_result(tag, entries)))
        # A job cut short by a reset leaves no trace in the next one
        if job % 17 == 5:
            for cand in range(rng.randint(1, 9)):
                stimulus.append((1, candidate_cost_word(cand, 0, rng.randint(0, 9), 1, 0, tag)))
            reset_cycles.add(len(stimulus))
            stimulus.append((0, 0))
    stimulus.extend([(0, 0)] * 4)
    words = []
    for cycle, (valid, word) in enumerate(stimulus):
        words.append(pack([(int(cycle not in reset_cycles), 1), (valid, 1), (word, 38)]))
    expected_words = [0] * len(stimulus)
    for cycle, result in expected:
        expected_words[cycle] = (1 << 96) | result
    return words, 40, expected_words, 97


# ============================================================================
# result_output
# ============================================================================

def output_vectors(args, rng):
    stimulus = []
    expected = []
    held = None
    previous_valid = 0
    for cycle in range(args.jobs * 100):
        reset = cycle in (0, 1) or rng.random() < 0.01
        valid = int(rng.random() < 0.2)
        data = rng.getrandbits(96)
        stimulus.append(pack([(int(not reset), 1), (valid, 1), (data, 96)]))
        # Output of this cycle comes from the inputs of the previous one
        care = int(held is not None)
        expected.append(pack([(care, 1), (previous_valid, 1), (held or 0, 96)]))
        previous_valid = 0 if reset else valid
        if valid and not reset:
            held = data
    return stimulus, 98, expected, 98


BENCHES = {
    "cost_unit":     cost_unit_vectors,
    "cost_select":   cost_select_vectors,
    "rank_best3":    rank_vectors,
    "result_output": output_vectors,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stimulus, stimulus_width, expected, expected_width = BENCHES[args.bench](args, rng)
    if args.corrupt:
        corrupt(expected, expected_width - 1, rng)
    os.makedirs(args.out_dir, exist_ok=True)
    write_lines(os.path.join(args.out_dir, "stimulus.hex"), stimulus, stimulus_width)
    write_lines(os.path.join(args.out_dir, "expected.hex"), expected, expected_width)
    print(f"{args.bench}: {len(stimulus)} cycles, "
          f"{sum((word >> (expected_width - 1)) & 1 for word in expected)} checked outputs")


if __name__ == "__main__":
    main()
