# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import random
import unittest

from model.block import CAND_MASK, ID, JOINT_CTRL, MODE_BITS0, RESET_VALUES, Config, delay, latency, run_job
from model.cclm import DIV_SIG, available, extreme_models, four_point_models, model_sets, picked_positions, sample_set, slope
from model.cost import COST_MAX, candidate_cost, residual_streams, satd4, stream_satd
from model.downsample import downsample_block, neighbour_luma
from model.job import Job, job_beats, job_length, pack_header, parse_header, parse_job
from model.predict import candidate_modes, predict_intra, transpose
from model.rank import EMPTY, pack_result, rank_best3, unpack_result
from model.stimulus import replay_jobs, stimulus_lines


def random_job(rng, n, **fields):
    values = dict(luma_mode=rng.randrange(67), lambda_=rng.randrange(1 << 16), tag=rng.randrange(64),
                  avail_top=rng.choice((0, n, 2 * n, rng.randint(n, 2 * n))),
                  avail_left=rng.choice((0, n, 2 * n, rng.randint(n, 2 * n))),
                  ctu_top=rng.randrange(2))
    values.update(fields)

    def sample():
        return rng.randrange(1024)

    return Job(n=n, **values,
               neighbour_cb=[sample() for _ in range(4 * n + 1)],
               neighbour_cr=[sample() for _ in range(4 * n + 1)],
               neighbour_window=[[sample() for _ in range(6)] for _ in range(4 * n + 1)],
               original_cb=[[sample() for _ in range(n)] for _ in range(n)],
               original_cr=[[sample() for _ in range(n)] for _ in range(n)],
               luma=[[sample() for _ in range(2 * n)] for _ in range(2 * n)])


def flat_job(n, level, **fields):
    values = dict(luma_mode=34, lambda_=0, tag=9, avail_top=2 * n, avail_left=2 * n, ctu_top=0)
    values.update(fields)
    return Job(n=n, **values,
               neighbour_cb=[level] * (4 * n + 1), neighbour_cr=[level] * (4 * n + 1),
               neighbour_window=[[level] * 6 for _ in range(4 * n + 1)],
               original_cb=[[level] * n for _ in range(n)], original_cr=[[level] * n for _ in range(n)],
               luma=[[level] * (2 * n) for _ in range(2 * n)])


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

class BeatTests(unittest.TestCase):

    def test_header_fields(self):
        job = Job(n=16, luma_mode=50, lambda_=0x1234, tag=0x2A, avail_top=32, avail_left=20, ctu_top=1)
        self.assertEqual(pack_header(job), 0x8000_0000_0000_0000_0000_2510_5424_68CA)

    def test_header_round_trip(self):
        rng = random.Random(1)
        for _ in range(200):
            n = rng.choice((4, 8, 16, 32))
            job = random_job(rng, n)
            fields = parse_header(pack_header(job))
            self.assertEqual(fields, dict(n=n, luma_mode=job.luma_mode, lambda_=job.lambda_, tag=job.tag,
                                          avail_top=job.avail_top, avail_left=job.avail_left,
                                          ctu_top=job.ctu_top))

    def test_job_round_trip(self):
        rng = random.Random(2)
        for n in (4, 8, 16, 32):
            job = random_job(rng, n)
            beats = job_beats(job)
            self.assertEqual(len(beats), job_length(n))
            self.assertEqual(parse_job(beats), job)
            self.assertEqual([beat >> 127 for beat in beats], [1] + [0] * (len(beats) - 1))

    def test_job_length(self):
        self.assertEqual([job_length(n) for n in (4, 8, 16, 32)], [30, 82, 258, 898])

    def test_beat_layout(self):
        rng = random.Random(3)
        job = random_job(rng, 8)
        beats = job_beats(job)

        # Top position 5 is neighbour beat 6
        beat = beats[1 + 6]
        self.assertEqual(beat & 0xFFFF, job.neighbour_cb[6])
        self.assertEqual((beat >> 112) & 0xFFFF, job.neighbour_window[6][5])

        # Original beat 3 is row 1, columns 4 .. 7
        beat = beats[1 + 33 + 3]
        self.assertEqual((beat >> 16) & 0xFFFF, job.original_cb[1][5])
        self.assertEqual((beat >> 112) & 0xFFFF, job.original_cr[1][7])

        # Luma beat 5 is rows 2 and 3, columns 4 .. 7
        beat = beats[1 + 33 + 16 + 5]
        self.assertEqual((beat >> 32) & 0xFFFF, job.luma[2][6])
        self.assertEqual((beat >> 64) & 0xFFFF, job.luma[3][4])

    def test_wrong_length_rejected(self):
        beats = job_beats(random_job(random.Random(4), 4))
        with self.assertRaises(ValueError):
            parse_job(beats[:-1])


# ----------------------------------------------------------------------------
# Prediction
# ----------------------------------------------------------------------------

class PredictTests(unittest.TestCase):

    def test_candidate_modes(self):
        self.assertEqual(candidate_modes(0), [66, 50, 18, 1, 0])
        self.assertEqual(candidate_modes(1), [0, 50, 18, 66, 1])
        self.assertEqual(candidate_modes(18), [0, 50, 66, 1, 18])
        self.assertEqual(candidate_modes(50), [0, 66, 18, 1, 50])
        self.assertEqual(candidate_modes(34), [0, 50, 18, 1, 34])
        self.assertEqual(candidate_modes(66), [0, 50, 18, 1, 66])
        with self.assertRaises(ValueError):
            candidate_modes(67)

    def test_constant_references(self):
        for n in (4, 8, 16, 32):
            for mode in range(67):
                pred = predict_intra(mode, 345, [345] * 2 * n, [345] * 2 * n, n)
                self.assertEqual(pred, [[345] * n for _ in range(n)], f"mode {mode}, N {n}")

    def test_vertical_without_gradient(self):
        rng = random.Random(5)
        for n in (4, 8, 16, 32):
            top = [rng.randrange(1024) for _ in range(2 * n)]
            pred = predict_intra(50, 77, top, [77] * 2 * n, n)
            self.assertEqual(pred, [top[:n] for _ in range(n)])
            pred = predict_intra(18, 77, [77] * 2 * n, top, n)
            self.assertEqual(pred, [[top[y]] * n for y in range(n)])

    def test_vertical_gradient(self):
        # N = 4: wL = 32, 8, 2, 0 and left - corner = 64
        pred = predict_intra(50, 100, [500] * 8, [164] * 8, 4)
        self.assertEqual(pred, [[532, 508, 502, 500]] * 4)
        pred = predict_intra(50, 0, [1020] * 8, [1000] * 8, 4)
        self.assertEqual(pred[0], [1023, 1023, 1023, 1020])

    def test_vertical_gradient_weights(self):
        # N = 8, s = 1: wL = 32, 16, 8, 4, 2, 1, 0, 0 on left - corner = 1000
        pred = predict_intra(50, 0, [0] * 16, [1000] * 16, 8)
        self.assertEqual(pred[5], [500, 250, 125, 63, 31, 16, 0, 0])

    def test_dc(self):
        # Sum 4 * 100 + 4 * 300 + 4 = 1604, >> 3 gives 200
        pred = predict_intra(1, 0, [100] * 8, [300] * 8, 4)
        # Corner: 200 + ((32 * 100 + 32 * -100 + 32) >> 6) = 200
        self.assertEqual(pred[0][0], 200)
        # (1, 0): wL = 8, wT = 32: 200 + ((800 - 3200 + 32) >> 6) = 200 - 37
        self.assertEqual(pred[0][1], 163)
        self.assertEqual(pred[3][3], 200)

    def test_planar(self):
        # Top 0 with p(4, -1) = 64, left 0 with p(-1, 4) = 0, N = 4
        top = [0, 0, 0, 0, 64, 0, 0, 0]
        pred = predict_intra(0, 0, top, [0] * 8, 4)
        # (3, 3): predH = 4 * 64 << 2 = 1024, (1024 + 16) >> 5 = 32, no filter at x = y = 3
        self.assertEqual(pred[3][3], 32)
        # (0, 3): predH = 64 << 2 = 256, (256 + 16) >> 5 = 8, then 8 + ((32 * -8 + 32) >> 6) = 4
        self.assertEqual(pred[3][0], 4)

    def test_diagonal_34(self):
        rng = random.Random(6)
        n = 8
        corner = rng.randrange(1024)
        top = [rng.randrange(1024) for _ in range(2 * n)]
        left = [rng.randrange(1024) for _ in range(2 * n)]
        pred = predict_intra(34, corner, top, left, n)
        for y in range(n):
            for x in range(n):
                expected = corner if x == y else (top[x - y - 1] if x > y else left[y - x - 1])
                self.assertEqual(pred[y][x], expected, f"({x}, {y})")

    def test_mode_66_filter(self):
        # pred = 600, left = 200: 600 + ((wL * -400 + 32) >> 6) for wL = 32, 8, 2
        pred = predict_intra(66, 400, [600] * 8, [200] * 8, 4)
        self.assertEqual(pred, [[400, 550, 588, 600]] * 4)

    def test_fractional_angle(self):
        # Mode 51 (A = 1), row 0: (31 * 32x + 32 (x + 1) + 16) >> 5 = 32x + 1, no filter
        top = [32 * k for k in range(8)]
        pred = predict_intra(51, 0, top, [999] * 8, 4)
        self.assertEqual(pred[0], [1, 33, 65, 97])

    def test_mirror_symmetry(self):
        rng = random.Random(7)
        for n in (4, 8, 16, 32):
            corner = rng.randrange(1024)
            top = [rng.randrange(1024) for _ in range(2 * n)]
            left = [rng.randrange(1024) for _ in range(2 * n)]
            for mode in range(2, 67):
                self.assertEqual(predict_intra(mode, corner, top, left, n),
                                 transpose(predict_intra(68 - mode, corner, left, top, n)),
                                 f"mode {mode}, N {n}")
            for mode in (0, 1):
                self.assertEqual(predict_intra(mode, corner, top, left, n),
                                 transpose(predict_intra(mode, corner, left, top, n)))

    def test_range(self):
        rng = random.Random(8)
        for n in (4, 8, 16, 32):
            for _ in range(3):
                top = [rng.choice((0, 1023, rng.randrange(1024))) for _ in range(2 * n)]
                left = [rng.choice((0, 1023, rng.randrange(1024))) for _ in range(2 * n)]
                for mode in range(67):
                    pred = predict_intra(mode, rng.randrange(1024), top, left, n)
                    self.assertTrue(all(0 <= value <= 1023 for row in pred for value in row))


# ----------------------------------------------------------------------------
# Downsampling
# ----------------------------------------------------------------------------

class DownsampleTests(unittest.TestCase):

    def test_constant(self):
        job = flat_job(8, 613)
        self.assertEqual(downsample_block(job), [[613] * 8 for _ in range(8)])
        self.assertEqual(neighbour_luma(job), ([613] * 16, [613] * 16))

    def test_left_column_substitution(self):
        job = flat_job(4, 0, avail_left=0)
        for row in job.luma:
            row[0] = 800
        # Column -1 takes column 0: (800 + 1600 + 0) * 2 = 4800, (4800 + 4) >> 3 = 600
        self.assertEqual([row[0] for row in downsample_block(job)], [600] * 4)
        job.avail_left = 8
        self.assertEqual([row[0] for row in downsample_block(job)], [400] * 4)
        for y in range(4):
            job.left_window(y)[2] = 80
        self.assertEqual([row[0] for row in downsample_block(job)], [410] * 4)

    def test_ctu_top(self):
        job = flat_job(4, 0)
        job.neighbour_window[1 + 2] = [1000, 1000, 1000, 10, 16, 24]
        self.assertEqual(neighbour_luma(job)[0][2], 508)
        job.ctu_top = 1
        self.assertEqual(neighbour_luma(job)[0][2], 17)

    def test_top_corner_window(self):
        job = flat_job(4, 0)
        job.neighbour_window[1] = [1000, 0, 0, 1000, 0, 0]
        self.assertEqual(neighbour_luma(job)[0][0], 250)
        job.avail_left = 0
        self.assertEqual(neighbour_luma(job)[0][0], 0)


# ----------------------------------------------------------------------------
# Linear models
# ----------------------------------------------------------------------------

class CclmTests(unittest.TestCase):

    def test_slope_by_hand(self):
        # diff 200: x 7, norm 9, x 8; diffC 200: y 8; a = (200 * 10 + 128) >> 8 = 8, k 3
        self.assertEqual(slope(100, 300, 200, 400), (8, 3, 100))
        # diff 1023: norm 15, x 10; diffC -1000: y 10; a = (-8000 + 512) >> 10 = -8
        self.assertEqual(slope(0, 1023, 1000, 0), (-8, 3, 1000))
        # diff 1, diffC 1000: k = -7 clamps to 1 and a to 15; b = 0 - (150 >> 1)
        self.assertEqual(slope(10, 11, 0, 1000), (15, 1, -75))
        self.assertEqual(slope(10, 11, 1000, 0), (-15, 1, 1075))
        self.assertEqual(slope(400, 400, 321, 900), (0, 0, 321))
        # diff 20: x 4, norm 4, x 5; diffC 100: y 7; a = (100 * 13 + 64) >> 7 = 10, k 1
        self.assertEqual(slope(0, 20, 0, 100), (10, 1, 0))
        # diff 256, diffC 256: a 4, k 2, so the model is the identity
        self.assertEqual(slope(100, 356, 100, 356), (4, 2, 0))

    def test_reciprocal_table(self):
        # DivSig | 8 is 256 / (16 + norm) rounded, the reciprocal of 1 + norm / 16 in 3 fraction bits
        self.assertEqual(DIV_SIG[0], 0)
        for norm in range(1, 16):
            self.assertEqual(DIV_SIG[norm] | 8, round(256 / (16 + norm)), f"norm {norm}")

    def test_slope_ranges(self):
        rng = random.Random(9)
        for _ in range(20000):
            min_y, max_y = sorted(rng.choice((0, 1023, rng.randrange(1024))) for _ in range(2))
            min_c, max_c = (rng.choice((0, 1023, rng.randrange(1024))) for _ in range(2))
            a, k, b = slope(min_y, max_y, min_c, max_c)
            self.assertTrue(-15 <= a <= 15 and 0 <= k <= 13 and -7672 <= b <= 8696)
        # Extremes of b need minY = 1022 with a one-step luma difference
        self.assertEqual(slope(1022, 1023, 1023, 0), (-15, 1, 8688))
        self.assertEqual(slope(1022, 1023, 0, 1023), (15, 1, -7665))

    def test_picked_positions(self):
        self.assertEqual(picked_positions(8, 0), [2, 6])
        self.assertEqual(picked_positions(8, 1), [1, 3, 5, 7])
        self.assertEqual(picked_positions(13, 1), [1, 4, 7, 10])
        self.assertEqual(picked_positions(5, 1), [0, 1, 2, 3])
        self.assertEqual(picked_positions(0, 1), [])

    def test_sample_sets(self):
        job = random_job(random.Random(10), 8, avail_top=16, avail_left=13)
        top_luma, left_luma = neighbour_luma(job)
        self.assertEqual([s[0] for s in sample_set(job, 5)],
                         [top_luma[2], top_luma[6], left_luma[2], left_luma[6]])
        self.assertEqual([s[0] for s in sample_set(job, 6)], [left_luma[p] for p in (1, 4, 7, 10)])
        self.assertEqual([s[0] for s in sample_set(job, 7)], [top_luma[p] for p in (2, 6, 10, 14)])
        self.assertEqual(len(sample_set(job, 9, every=True)), 13)
        job.avail_left = 0
        self.assertEqual([s[0] for s in sample_set(job, 5)], [top_luma[p] for p in (1, 3, 5, 7)])

    def test_availability(self):
        job = flat_job(4, 0, avail_top=0, avail_left=0)
        self.assertEqual(available(job), [True] * 5 + [False] * 6)
        job.avail_left = 4
        self.assertEqual(available(job), [True] * 5 + [True, True, False, True, True, False])
        job.avail_left, job.avail_top = 0, 6
        self.assertEqual(available(job), [True] * 5 + [True, False, True, True, False, True])

    def test_identity_model(self):
        # Chroma equal to nY gives models close to the identity; the reciprocal table is good to 1/16
        job = random_job(random.Random(11), 8, avail_top=16, avail_left=16, ctu_top=0)
        top_luma, left_luma = neighbour_luma(job)
        job.neighbour_cb[1:17] = top_luma
        job.neighbour_cb[17:33] = left_luma
        for mean, cb_low, cb_high, _, _ in model_sets(job):
            for a, k, b in (cb_low, cb_high):
                self.assertLessEqual(abs(((512 * a) >> k) + b - 512), 40)

    def test_four_point_groups(self):
        # Y 10, 40, 20, 30: maxima swap, so min = (10 + 20 + 1) >> 1 = 15 and max = 35
        points = [(10, 20, 100), (40, 80, 100), (20, 40, 100), (30, 60, 100)]
        self.assertEqual(four_point_models(points), [(8, 2, 0), (0, 8, 100)])
        # Y 50, 10, 60, 20: the groups swap, so min = 15 and max = 55
        points = [(50, 100, 0), (10, 20, 0), (60, 120, 0), (20, 40, 0)]
        self.assertEqual(four_point_models(points)[0], slope(15, 55, 30, 110))

    def test_two_model_classes(self):
        job = flat_job(4, 0, avail_top=4, avail_left=4)
        luma = [100, 200, 300, 400, 100, 250, 250, 400]
        positions = [1, 2, 3, 4, 9, 10, 11, 12]
        for value, cb, position in zip(luma, range(11, 19), positions):
            job.neighbour_window[position] = [value] * 6
            job.neighbour_cb[position], job.neighbour_cr[position] = cb, cb + 100
        sets = model_sets(job)
        # Mean 2000 / 8 = 250; class 0 from t0 (100) to l1 (250), class 1 from t2 (300) to t3 (400)
        self.assertEqual(sets[3], (250, slope(100, 250, 11, 16), slope(300, 400, 13, 14),
                                   slope(100, 250, 111, 116), slope(300, 400, 113, 114)))
        # Left only: mean 250, class 1 holds l3 alone
        self.assertEqual(sets[4][:3], (250, slope(100, 250, 15, 16), (0, 0, 18)))

    def test_first_extremes(self):
        samples = [(5, 10, 20), (5, 30, 40), (3, 50, 60), (3, 70, 80)]
        self.assertEqual(extreme_models(samples), [slope(3, 5, 50, 10), slope(3, 5, 60, 20)])
        self.assertEqual(extreme_models(samples[:2]), [(0, 0, 10), (0, 0, 20)])

    def test_empty_upper_class(self):
        job = flat_job(4, 300)
        for model_set in model_sets(job)[3:]:
            mean, cb_low, cb_high, cr_low, cr_high = model_set
            self.assertEqual((mean, cb_low, cr_low), (300, (0, 0, 300), (0, 0, 300)))
            self.assertEqual((cb_high, cr_high), (cb_low, cr_low))
        for model_set in model_sets(job)[:3]:
            self.assertEqual(model_set[0], 1023)


# ----------------------------------------------------------------------------
# Cost
# ----------------------------------------------------------------------------

class CostTests(unittest.TestCase):

    def test_satd4(self):
        self.assertEqual(satd4([[1] * 4 for _ in range(4)]), 8)
        self.assertEqual(satd4([[1, 0, 0, 0]] + [[0] * 4] * 3), 8)
        self.assertEqual(satd4([[1, 2, 3, 4]] + [[0] * 4] * 3), 32)
        self.assertEqual(satd4([[1, -1, 1, -1], [-1, 1, -1, 1]] * 2), 8)
        self.assertEqual(satd4([[3, 0, 0, 0]] + [[0] * 4] * 3), 24)
        self.assertEqual(satd4([[1, 1, 0, 0]] + [[0] * 4] * 3), 8)
        self.assertEqual(satd4([[1, 1, 0, 0], [1, 0, 0, 0]] + [[0] * 4] * 2), 12)

    def test_stream_satd_blocks(self):
        residual = [[0] * 8 for _ in range(8)]
        residual[0][4] = 1     # block 1
        residual[5][5] = -3    # block 3
        self.assertEqual(stream_satd(residual, 8), 8 + 24)

    def test_stream_saturation(self):
        residual = [[200000 * (1 - 2 * ((x + y) & 1)) for x in range(32)] for y in range(32)]
        self.assertEqual(stream_satd(residual, 32), COST_MAX)
        residual = [[16383] * 32 for _ in range(32)]
        self.assertEqual(stream_satd(residual, 32), 64 * ((16 * 16383 + 1) >> 1))

    def test_joint_residuals(self):
        pred = [[0] * 4 for _ in range(4)]
        cb = [[5] * 4 for _ in range(4)]
        cr = [[3] * 4 for _ in range(4)]
        streams = residual_streams(pred, pred, cb, cr, 4, 0)
        self.assertEqual([stream[0][0] for stream in streams], [5, 3, 1, -2, 4])
        streams = residual_streams(pred, pred, cb, cr, 4, 1)
        self.assertEqual([stream[0][0] for stream in streams], [5, 3, 6, 8, 7])
        with self.assertRaises(ValueError):
            residual_streams(pred, pred, cb, cr, 4, -1)

    def test_coding_choice(self):
        zero = [[0] * 4 for _ in range(4)]
        pred_cb = [[1, 0, 0, 0]] + [[0] * 4] * 3
        # rCb = -1 gives d1 = -(-1 >> 1) = 1, d2 = 1 and d3 = -1
        cost, coding, detail = candidate_cost(pred_cb, zero, zero, zero, 4, 300, 1, [2, 2, 2, 0], 0)
        self.assertEqual(detail["satd"], [8, 0, 8, 8, 8])
        self.assertEqual(detail["distortion"], [8, 16, 16, 8])
        self.assertEqual(detail["costs"], [8 + 3, 16 + 3, 16 + 3, 8 + 1])
        self.assertEqual((cost, coding), (9, 3))
        cost, coding, _ = candidate_cost(zero, zero, zero, zero, 4, 256, 0, [5, 1, 1, 1], 0)
        self.assertEqual((cost, coding), (1, 1))

    def test_cost_saturation(self):
        zero = [[0] * 4 for _ in range(4)]
        cost, coding, detail = candidate_cost(zero, zero, zero, zero, 4, 1 << 30, 63, [63] * 4, 0)
        self.assertEqual((cost, coding), (COST_MAX, 0))
        self.assertEqual(detail["costs"], [COST_MAX] * 4)


# ----------------------------------------------------------------------------
# Ranking and result
# ----------------------------------------------------------------------------

class RankTests(unittest.TestCase):

    def test_tie_by_index(self):
        costs = [(50, 0), (20, 1), (20, 3), None, (20, 2), (10, 0)] + [None] * 5
        self.assertEqual(rank_best3(costs), [(5, 0, 10), (1, 1, 20), (2, 3, 20)])
        costs = [(7, 0)] * 11
        self.assertEqual(rank_best3(costs), [(0, 0, 7), (1, 0, 7), (2, 0, 7)])

    def test_empty_entries(self):
        self.assertEqual(rank_best3([None] * 11), [EMPTY] * 3)
        self.assertEqual(rank_best3([None] * 10 + [(4, 2)]), [(10, 2, 4), EMPTY, EMPTY])

    def test_pack(self):
        result = pack_result(0x3F, [(1, 2, 3), (4, 1, 5), (10, 3, 0xABCDEF)])
        self.assertEqual(result, 0xABCDEFE8_00001540_0000387F)
        self.assertEqual(unpack_result(result), (0x3F, [(1, 2, 3), (4, 1, 5), (10, 3, 0xABCDEF)]))
        self.assertEqual(pack_result(0, [EMPTY] * 3), 0xFFFFFF3F_FFFFFCFF_FFFFF3C0)


# ----------------------------------------------------------------------------
# Configuration, whole job and stimulus
# ----------------------------------------------------------------------------

class BlockTests(unittest.TestCase):

    def test_defaults(self):
        config = Config.from_registers({})
        self.assertEqual(config, Config())
        self.assertEqual(config.registers(), RESET_VALUES)
        self.assertEqual(config.mode_bits, [2, 3, 3, 3, 1, 3, 4, 4, 4, 5, 5])
        self.assertEqual(config.coding_bits, [1, 2, 2, 2])

    def test_register_writes(self):
        config = Config().write(MODE_BITS0, 0xC1C2C3C4)
        self.assertEqual(config.mode_bits[:4], [4, 3, 2, 1])
        self.assertEqual(config.write(CAND_MASK, 0xFFFFF800).cand_mask, 0)
        self.assertEqual(config.write(JOINT_CTRL, 0xFFFFFFFE).joint_sign, 0)
        self.assertEqual(config.write(ID, 0).registers(), config.registers())
        self.assertEqual(config.write(0x040, 0).write(0x01C, 1), config)

    def test_schedule(self):
        self.assertEqual([delay(n) for n in (4, 8, 16, 32)], [72, 72, 196, 772])
        self.assertEqual([latency(n) for n in (4, 8, 16, 32)], [110, 182, 594, 2322])

    def test_flat_job_ties(self):
        result, detail = run_job(flat_job(8, 512))
        self.assertEqual(unpack_result(result), (9, [(0, 0, 0), (1, 0, 0), (2, 0, 0)]))
        # Rate only: bits 3, 4, 4, 4, 2, 4, ... at lambda 1.0
        result, _ = run_job(flat_job(8, 512, lambda_=256))
        self.assertEqual(unpack_result(result)[1], [(4, 0, 2), (0, 0, 3), (1, 0, 4)])

    def test_masks_and_availability(self):
        job = flat_job(4, 100, avail_top=0, avail_left=0, lambda_=256)
        config = Config(cand_mask=0x7E0)
        self.assertEqual(unpack_result(run_job(job, config)[0])[1], [EMPTY] * 3)
        job.avail_left = 4
        result = unpack_result(run_job(job, config)[0])[1]
        self.assertEqual([entry[0] for entry in result], [5, 6, 8])

    def test_reserved_headers(self):
        for fields in (dict(luma_mode=67), dict(avail_top=3), dict(avail_left=17), dict(avail_top=1)):
            with self.assertRaises(ValueError):
                run_job(flat_job(8, 100, **fields))
        run_job(flat_job(8, 100, avail_top=0, avail_left=16))

    def test_job_matches_parts(self):
        rng = random.Random(12)
        job = random_job(rng, 8, luma_mode=50)
        result, detail = run_job(job)
        planar = detail["candidates"][0]
        self.assertEqual(planar["mode"], 0)
        self.assertEqual(planar["pred_cb"], predict_intra(0, *job.references("cb"), 8))
        vertical = detail["candidates"][1]
        self.assertEqual(vertical["mode"], 66)

    def test_stimulus_replay(self):
        rng = random.Random(13)
        jobs = [random_job(rng, 4, tag=tag) for tag in range(4)]
        lines = stimulus_lines([
            ("job", jobs[0]),
            ("write", CAND_MASK, 0x00F),
            ("job", jobs[1], {5: [("write", CAND_MASK, 0x0F0)]}),
            ("job", jobs[2], {2: [("reset",)]}),
            ("job", jobs[3]),
        ])
        self.assertTrue(lines[0].startswith("#"))
        masks = [(job.tag, config.cand_mask) for job, config in replay_jobs(lines)]
        self.assertEqual(masks, [(0, 0x7FF), (1, 0x00F), (2, 0x0F0), (3, 0x7FF)])

    def test_stray_beats_dropped(self):
        job = random_job(random.Random(14), 4)
        lines = ["B " + "0" * 31 + "1", "B " + "1" * 32] + stimulus_lines([("job", job)])[1:]
        self.assertEqual([parsed for parsed, _ in replay_jobs(lines)], [job])


if __name__ == "__main__":
    unittest.main()
