# ============================================================================
# downsample.py : six-tap luma downsampling of block and neighbours
# ============================================================================


def six_tap(w0, w1, w2, w3, w4, w5):
    return (w0 + 2 * w1 + w2 + w3 + 2 * w4 + w5 + 4) >> 3


def left_column(job):
    """Luma column -1 as [row] for rows 0 .. 2N-1."""
    n = job.n
    if job.avail_left == 0:
        return [job.luma[row][0] for row in range(2 * n)]
    column = []
    for y in range(n):
        window = job.left_window(y)
        column += [window[2], window[5]]
    return column


def downsample_block(job):
    n = job.n
    luma = job.luma
    column = left_column(job)
    dsy = []
    for y in range(n):
        upper, lower = luma[2 * y], luma[2 * y + 1]
        row = []
        for x in range(n):
            if x == 0:
                left_upper, left_lower = column[2 * y], column[2 * y + 1]
            else:
                left_upper, left_lower = upper[2 * x - 1], lower[2 * x - 1]
            row.append(six_tap(left_upper, upper[2 * x], upper[2 * x + 1],
                               left_lower, lower[2 * x], lower[2 * x + 1]))
        dsy.append(row)
    return dsy


def neighbour_luma(job):
    n = job.n

    # Top positions
    top = []
    for x in range(2 * n):
        w0, w1, w2, w3, w4, w5 = job.top_window(x)
        if x == 0 and job.avail_left == 0:
            w0, w3 = w1, w4
        if job.ctu_top:
            top.append((w3 + 2 * w4 + w5 + 2) >> 2)
        else:
            top.append(six_tap(w0, w1, w2, w3, w4, w5))

    # Left positions
    left = [six_tap(*job.left_window(y)) for y in range(2 * n)]
    return top, left
