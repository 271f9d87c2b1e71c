# ============================================================================
# job.py : job record, header fields and beat packing
# ============================================================================

from dataclasses import dataclass, field

SIZES      = (4, 8, 16, 32)
MARKER_BIT = 127
MASK_16    = 0xFFFF


# ----------------------------------------------------------------------------
# Job record
# ----------------------------------------------------------------------------

@dataclass
class Job:
    n:                int
    luma_mode:        int
    lambda_:          int
    tag:              int
    avail_top:        int
    avail_left:       int
    ctu_top:          int
    neighbour_cb:     list = field(default_factory=list)   # beat k = 0 .. 4N
    neighbour_cr:     list = field(default_factory=list)
    neighbour_window: list = field(default_factory=list)   # beat k: [w0 .. w5]
    original_cb:      list = field(default_factory=list)   # [y][x], N x N
    original_cr:      list = field(default_factory=list)
    luma:             list = field(default_factory=list)   # [y][x], 2N x 2N

    # Reference lines of one plane: corner, top x = 0 .. 2N-1, left y = 0 .. 2N-1
    def references(self, plane):
        samples = self.neighbour_cb if plane == "cb" else self.neighbour_cr
        n = self.n
        return samples[0], samples[1:2 * n + 1], samples[2 * n + 1:4 * n + 1]

    def top_window(self, x):
        return self.neighbour_window[1 + x]

    def left_window(self, y):
        return self.neighbour_window[2 * self.n + 1 + y]


def size_code(n):
    return SIZES.index(n)


def job_length(n):
    return 1 + (4 * n + 1) + n * n // 4 + n * n // 2


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

HEADER_FIELDS = (
    # name          low  width
    ("size",         0,   2),
    ("luma_mode",    2,   7),
    ("lambda_",      9,  16),
    ("tag",         25,   6),
    ("avail_top",   31,   7),
    ("avail_left",  38,   7),
    ("ctu_top",     45,   1),
)


def pack_header(job):
    values = {
        "size":       size_code(job.n),
        "luma_mode":  job.luma_mode,
        "lambda_":    job.lambda_,
        "tag":        job.tag,
        "avail_top":  job.avail_top,
        "avail_left": job.avail_left,
        "ctu_top":    job.ctu_top,
    }
    beat = 1 << MARKER_BIT
    for name, low, width in HEADER_FIELDS:
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"header field {name} = {value} does not fit {width} bits")
        beat |= value << low
    return beat


def parse_header(beat):
    if not (beat >> MARKER_BIT) & 1:
        raise ValueError("beat has no header marker")
    fields = {name: (beat >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}
    fields["n"] = SIZES[fields.pop("size")]
    return fields


# ----------------------------------------------------------------------------
# Data beats
# ----------------------------------------------------------------------------

def pack_samples(samples):
    beat = 0
    for index, sample in enumerate(samples):
        if not 0 <= sample <= 1023:
            raise ValueError(f"sample {sample} is not a 10-bit value")
        beat |= sample << (16 * index)
    return beat


def unpack_samples(beat, count=8):
    return [(beat >> (16 * index)) & MASK_16 for index in range(count)]


def neighbour_beat(cb, cr, window):
    return pack_samples([cb, cr] + list(window))


def original_beat(job, b):
    quarter = job.n // 4
    y, x0 = b // quarter, 4 * (b % quarter)
    return pack_samples(job.original_cb[y][x0:x0 + 4] + job.original_cr[y][x0:x0 + 4])


def luma_beat(job, b):
    half = job.n // 2
    j, i = b // half, b % half
    return pack_samples(job.luma[2 * j][4 * i:4 * i + 4] + job.luma[2 * j + 1][4 * i:4 * i + 4])


def job_beats(job):
    n = job.n
    if len(job.neighbour_cb) != 4 * n + 1 or len(job.neighbour_window) != 4 * n + 1:
        raise ValueError("neighbour lists must hold 4N + 1 positions")
    beats = [pack_header(job)]
    beats += [neighbour_beat(job.neighbour_cb[k], job.neighbour_cr[k], job.neighbour_window[k])
              for k in range(4 * n + 1)]
    beats += [original_beat(job, b) for b in range(n * n // 4)]
    beats += [luma_beat(job, b) for b in range(n * n // 2)]
    return beats


def parse_job(beats):
    fields = parse_header(beats[0])
    n = fields["n"]
    if len(beats) != job_length(n):
        raise ValueError(f"a {n}x{n} job has {job_length(n)} beats, got {len(beats)}")
    job = Job(**fields)

    # Neighbours
    for beat in beats[1:4 * n + 2]:
        samples = unpack_samples(beat)
        job.neighbour_cb.append(samples[0])
        job.neighbour_cr.append(samples[1])
        job.neighbour_window.append(samples[2:8])

    # Originals
    job.original_cb = [[0] * n for _ in range(n)]
    job.original_cr = [[0] * n for _ in range(n)]
    quarter = n // 4
    start = 4 * n + 2
    for b, beat in enumerate(beats[start:start + n * n // 4]):
        samples = unpack_samples(beat)
        y, x0 = b // quarter, 4 * (b % quarter)
        job.original_cb[y][x0:x0 + 4] = samples[0:4]
        job.original_cr[y][x0:x0 + 4] = samples[4:8]

    # Luma
    job.luma = [[0] * (2 * n) for _ in range(2 * n)]
    half = n // 2
    start += n * n // 4
    for b, beat in enumerate(beats[start:]):
        samples = unpack_samples(beat)
        j, i = b // half, b % half
        job.luma[2 * j][4 * i:4 * i + 4] = samples[0:4]
        job.luma[2 * j + 1][4 * i:4 * i + 4] = samples[4:8]
    return job
