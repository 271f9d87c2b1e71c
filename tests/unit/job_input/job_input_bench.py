#!/usr/bin/env python3
# ============================================================================
# job_input_bench.py : job_input stimulus writer and log checker
# ============================================================================

import argparse
import json
import random
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.downsample import downsample_block, neighbour_luma  # noqa: E402
from model.job import Job, job_beats, job_length, parse_job    # noqa: E402

FIRST_OFFSET = 2      # pin acceptance of the first luma beat to luma_first
LAST_OFFSET  = 2      # pin acceptance of the last luma beat to luma_last
DSY_MARGIN   = 6      # last dsY write at most this many edges after luma_last
SETTLE       = 12     # edges a job needs after its last beat to finish its writes
LEFT_BASE    = 64
MARKER       = 1 << 127

CONFIG_BITS  = 102
CONTEXT_BITS = 46 + CONFIG_BITS


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def random_job(rng, n, tag, content):
    def sample():
        if content == "max":
            return 1023
        if content == "zero":
            return 0
        return rng.randrange(1024)

    def availability():
        return rng.choice((0, n, 2 * n, rng.randint(n, 2 * n)))

    return Job(
        n=n, luma_mode=rng.randrange(67), lambda_=rng.randrange(1 << 16), tag=tag,
        avail_top=availability(), avail_left=availability(), ctu_top=int(rng.random() < 0.3),
        neighbour_cb=[sample() for _ in range(4 * n + 1)],
        neighbour_cr=[sample() for _ in range(4 * n + 1)],
        neighbour_window=[[sample() for _ in range(6)] for _ in range(4 * n + 1)],
        original_cb=[[sample() for _ in range(n)] for _ in range(n)],
        original_cr=[[sample() for _ in range(n)] for _ in range(n)],
        luma=[[sample() for _ in range(2 * n)] for _ in range(2 * n)],
    )


def garbage(rng):
    return rng.getrandbits(127)


def generate(folder, seed, count):
    rng = random.Random(seed)
    sizes = [4, 4, 4, 4, 8, 16, 32] + [rng.choice((4, 4, 8, 8, 16)) for _ in range(count - 7)]
    reset_jobs = {count // 3: rng.randrange(1, 8), (2 * count) // 3: rng.randrange(1, 8)}

    # Hunting from the start, and a stray beat where a header is expected
    items = [("B", garbage(rng)) for _ in range(3)]
    beats = [value for _, value in items]
    jobs = []
    for index, n in enumerate(sizes):
        if index == 5:
            items.append(("B", garbage(rng)))
            beats.append(items[-1][1])
        content = rng.choice(("random", "random", "random", "max", "zero"))
        job = random_job(rng, n, index % 64, content)
        job_stream = job_beats(job)

        # Bit 127 inside a job is data (Cr of an original beat) and is not a
        # marker. Jobs cut by a reset are left out, since the input then hunts
        # for a header and would rightly take such a beat as one.
        if rng.random() < 0.5 and index not in reset_jobs:
            job_stream[4 * n + 2 + rng.randrange(n * n // 4)] |= MARKER
        jobs.append({"start": len(beats), "n": n})
        cut = rng.randrange(len(job_stream)) if index in reset_jobs else None
        for position, value in enumerate(job_stream):
            if position == cut:
                items.append(("R", reset_jobs[index]))
            items.append(("B", value))
            beats.append(value)

    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.txt", "w") as out:
        for kind, value in items:
            out.write(f"{kind} {value:032x}\n")
    with open(folder / "jobs.json", "w") as out:
        json.dump({"beats": [f"{value:032x}" for value in beats], "jobs": jobs}, out)


# ----------------------------------------------------------------------------
# Expected memory contents
# ----------------------------------------------------------------------------

def block_address(n, y, x0):
    return 4 * ((y // 4) * (n // 4) + x0 // 4) + y % 4


def expected_words(beats):
    job = parse_job(beats)
    n = job.n
    cb, cr, window = job.neighbour_cb, job.neighbour_cr, job.neighbour_window
    words = {"orig": {}, "dsy": {}, "line": {}, "cclm": {}}

    originals = beats[4 * n + 2:4 * n + 2 + n * n // 4]
    for b, beat in enumerate(originals):
        y, x0 = b // (n // 4), 4 * (b % (n // 4))
        words["orig"][block_address(n, y, x0)] = beat

    dsy = downsample_block(job)
    for y in range(n):
        for x0 in range(0, n, 4):
            words["dsy"][block_address(n, y, x0)] = sum(dsy[y][x0 + i] << (16 * i) for i in range(4))

    words["line"][0] = cb[0] | cr[0] << 16
    for m in range(n):
        even, odd = 1 + 2 * m, 2 + 2 * m
        words["line"][1 + m] = cb[even] | cr[even] << 16 | cb[odd] << 32 | cr[odd] << 48
    for y in range(2 * n):
        k = 2 * n + 1 + y
        words["line"][LEFT_BASE + y] = cb[k] | cr[k] << 16 | window[k][2] << 32 | window[k][5] << 48

    top, left = neighbour_luma(job)
    for x in range(2 * n):
        words["cclm"][x] = top[x] | cb[1 + x] << 16 | cr[1 + x] << 32
    for y in range(2 * n):
        k = 2 * n + 1 + y
        words["cclm"][LEFT_BASE + y] = left[y] | cb[k] << 16 | cr[k] << 32
    return job, words


def unpack_context(value):
    fields = {}
    position = CONTEXT_BITS
    for name, width in (("size", 2), ("luma_mode", 7), ("lambda_", 16), ("tag", 6),
                        ("avail_top", 7), ("avail_left", 7), ("ctu_top", 1), ("cfg", CONFIG_BITS)):
        position -= width
        fields[name] = (value >> position) & ((1 << width) - 1)
    return fields


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

class Log:
    def __init__(self, path):
        self.accepts, self.headers, self.writes, self.reads = [], [], [], []
        self.pulses = []
        self.configs, self.allows = [], []
        self.resets, self.releases = [], []
        self.end = None
        for line in open(path):
            field = line.split()
            edge = int(field[1])
            kind = field[0]
            if kind == "A":
                self.accepts.append((edge, int(field[2], 16), int(field[3]), int(field[4])))
            elif kind == "H":
                self.headers.append((edge, int(field[2]), int(field[3], 16)))
            elif kind == "W":
                self.writes.append((edge, field[2], int(field[3]), int(field[4], 16), int(field[5], 16)))
            elif kind == "Q":
                self.reads.append((edge, int(field[2]), int(field[3], 16)))
            elif kind == "P":
                self.pulses.append((edge, field[2]))
            elif kind == "C":
                self.configs.append((edge, int(field[2], 16)))
            elif kind == "G":
                self.allows.append((edge, int(field[2])))
            elif kind == "R":
                self.resets.append(edge)
            elif kind == "E":
                self.releases.append(edge)
            elif kind == "D":
                self.end = edge

    @staticmethod
    def value_at(changes, edge):
        value = None
        for change_edge, change_value in changes:
            if change_edge > edge:
                break
            value = change_value
        return value


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.failures = []
        self.checked = 0
        self.offsets = defaultdict(set)

    def expect(self, condition, message):
        self.checked += 1
        if not condition:
            self.failures.append(message)


def check(folder, log_path):
    stimulus = json.load(open(folder / "jobs.json"))
    beats = [int(value, 16) for value in stimulus["beats"]]
    log = Log(log_path)
    result = Checker()

    # Every beat is taken at the pins, in order
    result.expect(log.end is not None, "log has no end")
    result.expect([value for _, value, _, _ in log.accepts] == beats,
                  f"{len(log.accepts)} beats accepted at the pins, {len(beats)} sent, or out of order")
    accept_edge = [edge for edge, _, _, _ in log.accepts]

    # Epochs between compute resets: first edge with rst_n high to the first reset edge
    starts = list(log.releases)
    stops = list(log.resets) + [log.end + 1]
    epochs = list(zip(starts, stops))
    for reset, release in zip(log.resets, log.releases[1:]):
        quiet = [w for w in log.writes if reset < w[0] < release] + \
                [h for h in log.headers if reset < h[0] < release] + \
                [p for p in log.pulses if reset < p[0] < release]
        result.expect(not quiet, f"activity inside reset {reset}..{release}: {quiet[:3]}")

    jobs_checked, cut_jobs = 0, 0
    for first, last in epochs:
        in_epoch = [job for job in stimulus["jobs"] if first <= accept_edge[job["start"]] <= last]
        headers = [h for h in log.headers if first <= h[0] <= last]
        result.expect(len(headers) <= len(in_epoch), f"epoch {first}: {len(headers)} headers for {len(in_epoch)} jobs")

        for index, job in enumerate(in_epoch):
            start, n = job["start"], job["n"]
            length = job_length(n)
            job_beat_edges = accept_edge[start:start + length]
            full = len(job_beat_edges) == length and job_beat_edges[-1] + SETTLE < last
            if index >= len(headers):
                result.expect(not full, f"job at beat {start}: no header_accept")
                continue
            header_edge, bank, context = headers[index]
            model_job, words = expected_words(beats[start:start + length])
            fields = unpack_context(context)

            # Context and bank
            expected = {"size": [4, 8, 16, 32].index(n), "luma_mode": model_job.luma_mode,
                        "lambda_": model_job.lambda_, "tag": model_job.tag,
                        "avail_top": model_job.avail_top, "avail_left": model_job.avail_left,
                        "ctu_top": model_job.ctu_top, "cfg": log.value_at(log.configs, header_edge - 1)}
            for name, value in expected.items():
                result.expect(fields[name] == value,
                              f"job at beat {start}: context {name} {fields[name]:#x}, expected {value:#x}")
            result.expect(bank == index % 2, f"job at beat {start}: bank {bank}, expected {index % 2}")
            result.expect(log.value_at(log.allows, header_edge - 1) == 1,
                          f"job at beat {start}: header taken at edge {header_edge - 1} without header_allow")
            result.offsets["header_accept"].add(header_edge - accept_edge[start])

            # Writes of this job: its bank, up to the header of the job two later
            later = [h[0] for h in headers[index + 2:index + 3]]
            until = later[0] if later else last + 1
            writes = [w for w in log.writes if header_edge <= w[0] < until and w[2] == bank]
            for memory in ("orig", "dsy", "line", "cclm"):
                seen = {}
                for edge, name, _, address, data in writes:
                    if name != memory:
                        continue
                    result.expect(address not in seen, f"job at beat {start}: {memory} word {address} written twice")
                    seen[address] = edge
                    want = words[memory].get(address)
                    result.expect(want == data,
                                  f"job at beat {start}: {memory} word {address} = {data:x}, expected "
                                  f"{'none' if want is None else format(want, 'x')}")
                if full:
                    missing = sorted(set(words[memory]) - set(seen))
                    result.expect(not missing, f"job at beat {start}: {memory} words {missing[:8]} not written")

            # Pulses up to the next header
            following = [h[0] for h in headers[index + 1:index + 2]]
            pulse_until = following[0] if following else last + 1
            pulses = defaultdict(list)
            for edge, name in log.pulses:
                if header_edge <= edge < pulse_until:
                    pulses[name].append(edge)
            counts = [len(pulses[name]) for name in ("neighbours_done", "luma_first", "luma_last")]
            for name, count in zip(("neighbours_done", "luma_first", "luma_last"), counts):
                result.expect(count == 1 if full else count <= 1, f"job at beat {start}: {count} {name} pulses")
            if not full:
                cut_jobs += 1
                continue
            if counts != [1, 1, 1]:
                continue
            jobs_checked += 1

            first_luma = start + 1 + (4 * n + 1) + n * n // 4
            last_luma = start + length - 1
            line_writes = [w[0] for w in writes if w[1] in ("line", "cclm")]
            dsy_writes = [w[0] for w in writes if w[1] == "dsy"]
            done, luma_first, luma_last = pulses["neighbours_done"][0], pulses["luma_first"][0], pulses["luma_last"][0]
            result.expect(done > max(line_writes), f"job at beat {start}: neighbours_done before the last neighbour write")
            result.expect(luma_first - accept_edge[first_luma] == FIRST_OFFSET,
                          f"job at beat {start}: luma_first {luma_first - accept_edge[first_luma]} after the pins")
            result.expect(luma_last - accept_edge[last_luma] == LAST_OFFSET,
                          f"job at beat {start}: luma_last {luma_last - accept_edge[last_luma]} after the pins")
            result.expect(max(dsy_writes) <= luma_last + DSY_MARGIN,
                          f"job at beat {start}: last dsY write {max(dsy_writes) - luma_last} after luma_last")
            result.expect(log.accepts[first_luma][3] == 1,
                          f"job at beat {start}: first luma beat taken without luma_allow")
            result.expect(done < accept_edge[first_luma], f"job at beat {start}: luma before neighbours_done")

            # Column -1 reads: one per row, while the luma arrives
            reads = [r for r in log.reads if r[1] == bank and header_edge <= r[0] < until]
            result.expect(sorted(r[2] for r in reads) == [LEFT_BASE + y for y in range(n)],
                          f"job at beat {start}: column reads {[r[2] for r in reads]}")
            result.expect(all(accept_edge[first_luma] <= r[0] <= accept_edge[last_luma] for r in reads),
                          f"job at beat {start}: column read outside the luma")

            result.offsets["luma_first"].add(luma_first - accept_edge[first_luma])
            result.offsets["luma_last"].add(luma_last - accept_edge[last_luma])
            result.offsets["last dsY write after last luma beat"].add(max(dsy_writes) - accept_edge[last_luma])
            result.offsets["neighbours_done after last neighbour beat"].add(done - accept_edge[start + 4 * n + 1])

        # Writes outside every job
        owned = set()
        for index, (header_edge, bank, _) in enumerate(headers):
            later = [h[0] for h in headers[index + 2:index + 3]]
            until = later[0] if later else last + 1
            owned |= {w for w in log.writes if header_edge <= w[0] < until and w[2] == bank}
        stray = [w for w in log.writes if first <= w[0] <= last and w not in owned]
        result.expect(not stray, f"epoch {first}: writes outside any job: {stray[:3]}")

    return result, jobs_checked, cut_jobs


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate")
    gen.add_argument("folder", type=Path)
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--jobs", type=int, default=24)
    chk = sub.add_parser("check")
    chk.add_argument("folder", type=Path)
    chk.add_argument("log", type=Path)
    args = parser.parse_args()

    if args.command == "generate":
        generate(args.folder, args.seed, args.jobs)
        return 0

    result, jobs_checked, cut_jobs = check(args.folder, args.log)
    for name, values in sorted(result.offsets.items()):
        print(f"offset {name}: {sorted(values)}")
    print(f"{jobs_checked} full jobs and {cut_jobs} cut jobs, {result.checked} checks, "
          f"{len(result.failures)} failed")
    for message in result.failures[:40]:
        print(f"FAIL {message}")
    return 1 if result.failures or jobs_checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
