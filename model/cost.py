# ============================================================================
# cost.py : SATD of the residual streams and coding costs
# ============================================================================

COST_MAX = (1 << 24) - 1
STREAMS  = ("cb", "cr", "d1", "d2", "d3")

# Distortion of coding j as (first stream, second stream)
CODINGS = ((0, 1), (0, 2), (0, 3), (1, 4))


def hadamard4(values):
    a, b, c, d = values
    return [a + b + c + d, a - b + c - d, a + b - c - d, a - b - c + d]


def satd4(block):
    rows = [hadamard4(row) for row in block]
    columns = [hadamard4(column) for column in zip(*rows)]
    return (sum(abs(value) for column in columns for value in column) + 1) >> 1


def stream_satd(residual, n):
    total = 0
    for y0 in range(0, n, 4):
        for x0 in range(0, n, 4):
            total += satd4([residual[y][x0:x0 + 4] for y in range(y0, y0 + 4)])
    return min(total, COST_MAX)


def residual_streams(pred_cb, pred_cr, orig_cb, orig_cr, n, sign):
    """rCb, rCr, d1, d2, d3 as [y][x]; sign is the JOINT_CTRL.sign bit."""
    if sign not in (0, 1):
        raise ValueError("sign is the JOINT_CTRL.sign bit, 0 or 1")
    s = -1 if sign else 1
    streams = [[[0] * n for _ in range(n)] for _ in STREAMS]
    r_cb, r_cr, d1, d2, d3 = streams
    for y in range(n):
        for x in range(n):
            cb = orig_cb[y][x] - pred_cb[y][x]
            cr = orig_cr[y][x] - pred_cr[y][x]
            r_cb[y][x] = cb
            r_cr[y][x] = cr
            d1[y][x] = cr - ((s * cb) >> 1)
            d2[y][x] = cr - s * cb
            d3[y][x] = cb - ((s * cr) >> 1)
    return streams


def candidate_cost(pred_cb, pred_cr, orig_cb, orig_cr, n, lambda_, mode_bits_c, coding_bits, sign):
    """(cost, coding, detail) of one candidate; detail holds satd, distortion, costs."""
    satd = [stream_satd(stream, n)
            for stream in residual_streams(pred_cb, pred_cr, orig_cb, orig_cr, n, sign)]
    distortion = [min(satd[first] + satd[second], COST_MAX) for first, second in CODINGS]
    costs = [min(distortion[j] + ((lambda_ * (mode_bits_c + coding_bits[j])) >> 8), COST_MAX)
             for j in range(4)]
    best = min(costs)
    coding = costs.index(best)
    return best, coding, {"satd": satd, "distortion": distortion, "costs": costs}
