# ============================================================================
# cclm.py : linear-model parameters and prediction, candidates 5 to 10
# ============================================================================

from model.downsample import neighbour_luma
from model.predict import clip1

DIV_SIG   = (0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0)
ONE_MODEL = 1023


def floor_log2(value):
    return value.bit_length() - 1


# ----------------------------------------------------------------------------
# Availability and sample sets
# ----------------------------------------------------------------------------

def available(job):
    top, left = job.avail_top > 0, job.avail_left > 0
    both = top or left
    return [True] * 5 + [both, left, top, both, left, top]


def side_counts(job, candidate):
    """Top and left sample counts (nT, nL) of candidate 5 .. 10."""
    kind = (candidate - 5) % 3
    if kind == 0:
        return (job.n if job.avail_top else 0), (job.n if job.avail_left else 0)
    if kind == 1:
        return 0, job.avail_left
    return job.avail_top, 0


def picked_positions(count, q):
    if count == 0:
        return []
    picked = min(count, 2 << q)
    start = count >> (2 + q)
    step = max(1, count >> (1 + q))
    return [start + i * step for i in range(picked)]


def sample_set(job, candidate, every=False):
    """(nY, Cb, Cr) of the candidate's neighbour samples, top ones first."""
    top_luma, left_luma = neighbour_luma(job)
    _, top_cb, left_cb = job.references("cb")
    _, top_cr, left_cr = job.references("cr")
    count_top, count_left = side_counts(job, candidate)
    if every:
        top_positions, left_positions = range(count_top), range(count_left)
    else:
        q = 0 if candidate == 5 and count_top and count_left else 1
        top_positions = picked_positions(count_top, q)
        left_positions = picked_positions(count_left, q)
    samples = [(top_luma[x], top_cb[x], top_cr[x]) for x in top_positions]
    samples += [(left_luma[y], left_cb[y], left_cr[y]) for y in left_positions]
    return samples


# ----------------------------------------------------------------------------
# Slope derivation
# ----------------------------------------------------------------------------

def slope(min_y, max_y, min_c, max_c):
    diff = max_y - min_y
    if diff == 0:
        return 0, 0, min_c
    diff_c = max_c - min_c
    x = floor_log2(diff)
    norm = ((diff << 4) >> x) & 15
    x += norm != 0
    y = floor_log2(abs(diff_c)) + 1 if diff_c else 0
    a = (diff_c * (DIV_SIG[norm] | 8) + ((1 << y) >> 1)) >> y
    k = 3 + x - y
    if k < 1:
        k = 1
        a = 0 if a == 0 else (15 if a > 0 else -15)
    return a, k, min_c - ((a * min_y) >> k)


def four_point_models(points):
    """Cb and Cr models of four (nY, Cb, Cr) points, grouped as H.266 does."""
    luma = [point[0] for point in points]
    low, high = [0, 2], [1, 3]
    if luma[low[0]] > luma[low[1]]:
        low[0], low[1] = low[1], low[0]
    if luma[high[0]] > luma[high[1]]:
        high[0], high[1] = high[1], high[0]
    if luma[low[0]] > luma[high[1]]:
        low, high = high, low
    if luma[low[1]] > luma[high[0]]:
        low[1], high[0] = high[0], low[1]

    def average(group, item):
        return (points[group[0]][item] + points[group[1]][item] + 1) >> 1

    min_y, max_y = average(low, 0), average(high, 0)
    return [slope(min_y, max_y, average(low, plane), average(high, plane)) for plane in (1, 2)]


def extreme_models(samples):
    """Cb and Cr models of the first minimum and first maximum of a class."""
    lowest = min(samples, key=lambda sample: sample[0])
    highest = max(samples, key=lambda sample: sample[0])
    return [slope(lowest[0], highest[0], lowest[plane], highest[plane]) for plane in (1, 2)]


# ----------------------------------------------------------------------------
# Model sets
# ----------------------------------------------------------------------------

def model_sets(job):
    """(mean, cb_low, cb_high, cr_low, cr_high) of candidates 5 .. 10, None if unavailable."""
    eligible = available(job)
    sets = []
    for candidate in range(5, 11):
        if not eligible[candidate]:
            sets.append(None)
        elif candidate < 8:
            cb, cr = four_point_models(sample_set(job, candidate))
            sets.append((ONE_MODEL, cb, cb, cr, cr))
        else:
            samples = sample_set(job, candidate, every=True)
            mean = sum(sample[0] for sample in samples) // len(samples)
            lower = [sample for sample in samples if sample[0] <= mean]
            upper = [sample for sample in samples if sample[0] > mean]
            cb_low, cr_low = extreme_models(lower)
            cb_high, cr_high = extreme_models(upper) if upper else (cb_low, cr_low)
            sets.append((mean, cb_low, cb_high, cr_low, cr_high))
    return sets


def apply_model(dsy, mean, low, high):
    """Prediction [y][x] of one plane from models (a, k, b) below and above the mean."""
    pred = []
    for row in dsy:
        out = []
        for value in row:
            a, k, b = low if value <= mean else high
            out.append(clip1(((value * a) >> k) + b))
        pred.append(out)
    return pred
