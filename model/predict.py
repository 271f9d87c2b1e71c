# ============================================================================
# predict.py : intra prediction of one chroma plane
# ============================================================================

PLANAR     = 0
DC         = 1
HORIZONTAL = 18
VERTICAL   = 50
DIAGONAL   = 66

# H.266 Table 25, modes 2 .. 66
ANGLE = {mode: angle for mode, angle in zip(range(2, 67), (
    32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1,
    0, -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29,
    -32, -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1,
    0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32))}

INVERSE_ANGLE = {
    32: 512, 29: 565, 26: 630, 23: 712, 20: 819, 18: 910, 16: 1024, 14: 1170,
    12: 1365, 10: 1638, 8: 2048, 6: 2731, 4: 4096, 3: 5461, 2: 8192, 1: 16384,
}


def clip1(value):
    return min(max(value, 0), 1023)


def log2(n):
    return n.bit_length() - 1


def candidate_modes(luma_mode):
    if not 0 <= luma_mode <= 66:
        raise ValueError(f"luma_mode {luma_mode} is reserved")
    modes = [DIAGONAL if mode == luma_mode else mode
             for mode in (PLANAR, VERTICAL, HORIZONTAL, DC)]
    return modes + [luma_mode]


def transpose(block):
    return [list(row) for row in zip(*block)]


# ----------------------------------------------------------------------------
# Planar, DC, horizontal and vertical
# ----------------------------------------------------------------------------

def pdpc_scale(n):
    return (2 * log2(n) - 2) >> 2


def weight(position, scale):
    shift = (2 * position) >> scale
    return 32 >> shift if shift < 6 else 0


def smooth_filter(pred, top, left, n):
    scale = pdpc_scale(n)
    for y in range(n):
        weight_top = weight(y, scale)
        for x in range(n):
            weight_left = weight(x, scale)
            value = pred[y][x]
            pred[y][x] = value + ((weight_left * (left[y] - value)
                                   + weight_top * (top[x] - value) + 32) >> 6)
    return pred


def predict_planar(top, left, n):
    shift = log2(n)
    pred = []
    for y in range(n):
        row = []
        for x in range(n):
            vertical = ((n - 1 - y) * top[x] + (y + 1) * left[n]) << shift
            horizontal = ((n - 1 - x) * left[y] + (x + 1) * top[n]) << shift
            row.append((vertical + horizontal + n * n) >> (2 * shift + 1))
        pred.append(row)
    return smooth_filter(pred, top, left, n)


def predict_dc(top, left, n):
    dc = (sum(top[:n]) + sum(left[:n]) + n) >> (log2(n) + 1)
    return smooth_filter([[dc] * n for _ in range(n)], top, left, n)


def predict_vertical(corner, top, left, n):
    scale = pdpc_scale(n)
    return [[clip1(top[x] + ((weight(x, scale) * (left[y] - corner) + 32) >> 6))
             for x in range(n)] for y in range(n)]


# ----------------------------------------------------------------------------
# Angular
# ----------------------------------------------------------------------------

def angular_scale(n, inverse):
    return min(2, log2(n) - ((3 * inverse - 2).bit_length() - 1 - 8))


def predict_angular_vertical(angle, main, side, n):
    """One block in its own orientation; main and side hold p(k - 1) for k = 0 .. 2N."""
    reference = {k: main[k] for k in range(2 * n + 1)}
    inverse = INVERSE_ANGLE.get(abs(angle), 0)
    if angle < 0:
        for k in range(-n, 0):
            reference[k] = side[min((-k * inverse + 256) >> 9, n)]

    pred = []
    for y in range(n):
        position = (y + 1) * angle
        index, fraction = position >> 5, position & 31
        row = []
        for x in range(n):
            value = reference[x + index + 1]
            if fraction:
                value = ((32 - fraction) * value + fraction * reference[x + index + 2] + 16) >> 5
            row.append(value)
        pred.append(row)

    # Filter of positive angles
    if angle > 0:
        scale = angular_scale(n, inverse)
        if scale >= 0:
            for y in range(n):
                for x in range(min(3 << scale, n)):
                    weight_left = weight(x, scale)
                    other = side[y + (((x + 1) * inverse + 256) >> 9) + 1]
                    value = pred[y][x]
                    pred[y][x] = value + ((weight_left * (other - value) + 32) >> 6)
    return pred


# ----------------------------------------------------------------------------
# Any mode
# ----------------------------------------------------------------------------

def predict_intra(mode, corner, top, left, n):
    """Prediction [y][x] of one plane; top is p(x, -1) and left p(-1, y) for 0 .. 2N-1."""
    if len(top) != 2 * n or len(left) != 2 * n:
        raise ValueError("reference lines must hold 2N samples")
    if mode == PLANAR:
        return predict_planar(top, left, n)
    if mode == DC:
        return predict_dc(top, left, n)
    if mode == VERTICAL:
        return predict_vertical(corner, top, left, n)
    if mode == HORIZONTAL:
        return transpose(predict_vertical(corner, left, top, n))
    if mode not in ANGLE:
        raise ValueError(f"mode {mode} is not an intra mode of this block")

    top_line = [corner] + list(top)
    left_line = [corner] + list(left)
    if mode >= 34:
        return predict_angular_vertical(ANGLE[mode], top_line, left_line, n)
    return transpose(predict_angular_vertical(ANGLE[mode], left_line, top_line, n))
