# ------------------------------------------------------------------------------
# test_solver.py  Determinant floor, weights and batches
# ------------------------------------------------------------------------------

import random
import unittest

from hakodate_sic.arith import cmul, conj
from hakodate_sic.pairs import Covariance, Weights, update
from hakodate_sic.solver import run_batch, solve_slot


def covariance(pk, pm, c=(0, 0), s1=(0, 0), s2=(0, 0), s3=(0, 0), s4=(0, 0)):
    cov = Covariance()
    cov.pk, cov.pm, cov.c = pk, pm, c
    cov.s1, cov.s2, cov.s3, cov.s4 = s1, s2, s3, s4
    return cov


ZERO_WEIGHTS = ((0, 0),) * 4


class FloorTest(unittest.TestCase):
    def test_rank_one_is_floored(self):
        # D = 1016**2 - (707**2 + 707**2) = 32558, T = 2032 << 5 = 65024
        cov = covariance(1000, 1000, c=(707, 707), s1=(900, 0), s3=(0, 900))
        self.assertEqual(solve_slot(cov, 16, 5).entries(), ZERO_WEIGHTS)

    def test_floor_shift_zero_is_taken_as_one(self):
        # D = 1016**2 - 1014**2 = 4060 lies between 2032 << 0 and 2032 << 1
        cov = covariance(1000, 1000, c=(1014, 0), s1=(900, 0), s3=(0, 900))
        self.assertEqual(solve_slot(cov, 16, 0).entries(), ZERO_WEIGHTS)
        cov = covariance(1000, 1000, c=(707, 707), s1=(900, 0), s3=(0, 900))
        self.assertNotEqual(solve_slot(cov, 16, 0).entries(), ZERO_WEIGHTS)

    def test_determinant_equal_to_floor_is_floored(self):
        # D = 16 * 16 - (8**2 + 8**2) = 128 = (16 + 16) << 2
        cov = covariance(16, 16, c=(8, 8), s1=(16, 0), s3=(16, 0))
        self.assertEqual(solve_slot(cov, 0, 2).entries(), ZERO_WEIGHTS)
        self.assertNotEqual(solve_slot(cov, 0, 1).entries(), ZERO_WEIGHTS)

    def test_negative_determinant_is_floored(self):
        cov = covariance(1, 3, c=(2, 0), s1=(5, 0), s3=(5, 0))
        self.assertEqual(solve_slot(cov, 0, 1).entries(), ZERO_WEIGHTS)

    def test_silent_slot_with_zero_loading(self):
        self.assertEqual(solve_slot(covariance(0, 0), 0, 5).entries(), ZERO_WEIGHTS)


class WeightTest(unittest.TestCase):
    def test_diagonal_case(self):
        # W1k = S1 / Pk = 0.5 - 0.25j, W1m = S3 / Pm = 0.5j
        cov = covariance(1000, 2000, s1=(500, -250), s3=(0, 1000))
        weights = solve_slot(cov, 0, 5)
        self.assertEqual(weights.w1k, (2048, -1024))
        self.assertEqual(weights.w1m, (0, 2048))
        self.assertEqual(weights.w2k, (0, 0))
        self.assertEqual(weights.w2m, (0, 0))

    def test_widely_linear_estimate(self):
        rng = random.Random(3)
        direct = (0.6, -0.3)
        image = (0.1, 0.2)
        cov = Covariance()
        for _ in range(64):
            x_k = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
            x_m = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
            y_k = cmul(direct, x_k)
            y_k = tuple(round(a + b) for a, b in zip(y_k, cmul(image, conj(x_m))))
            y_m = tuple(round(v) for v in cmul(direct, x_m))
            update(cov, 11, y_k, x_k, y_m, x_m, 3)
        weights = solve_slot(cov, 16, 5)
        for got, want in ((weights.w1k, direct), (weights.w2k, image),
                          (weights.w1m, direct), (weights.w2m, (0.0, 0.0))):
            self.assertAlmostEqual(got[0] / 4096, want[0], delta=0.01)
            self.assertAlmostEqual(got[1] / 4096, want[1], delta=0.01)

    def test_weights_saturate(self):
        cov = covariance(100, 100, s1=(5000, -5000))
        self.assertEqual(solve_slot(cov, 0, 1).w1k, (32767, -32768))


class BatchTest(unittest.TestCase):
    def test_wraps_at_256(self):
        table = [covariance(1000, 1000, s1=(1000, 0), s3=(1000, 0)) for _ in range(256)]
        weights = [Weights() for _ in range(256)]
        pointer = run_batch(table, weights, 192, 128, 0, 5)
        self.assertEqual(pointer, 64)
        solved = [s for s in range(256) if weights[s].w1k != (0, 0)]
        self.assertEqual(solved, list(range(0, 64)) + list(range(192, 256)))
        self.assertEqual(run_batch(table, weights, 64, 64, 0, 5), 128)


if __name__ == "__main__":
    unittest.main()
