# ------------------------------------------------------------------------------
# test_twiddle.py  Twiddle table, seed table and reciprocal
# ------------------------------------------------------------------------------

import math
import unittest

from hakodate_sic.solver import reciprocal
from hakodate_sic.twiddle import SEED, TWIDDLE


class TwiddleTest(unittest.TestCase):
    def test_endpoints(self):
        self.assertEqual(TWIDDLE[0], (32767, 0))
        self.assertEqual(TWIDDLE[64], (23170, -23170))
        self.assertEqual(TWIDDLE[128], (0, -32767))
        self.assertEqual(TWIDDLE[1], (32766, -402))
        self.assertEqual(TWIDDLE[255], (-32766, -402))

    def test_range_and_magnitude(self):
        for t, (real, imaginary) in enumerate(TWIDDLE):
            self.assertLessEqual(max(abs(real), abs(imaginary)), 32767)
            exact = (32768 * math.cos(2 * math.pi * t / 512),
                     -32768 * math.sin(2 * math.pi * t / 512))
            self.assertLessEqual(abs(real - exact[0]), 1.0)
            self.assertLessEqual(abs(imaginary - exact[1]), 1.0)

    def test_quarter_symmetry(self):
        for t in range(1, 128):
            real, imaginary = TWIDDLE[t]
            self.assertEqual(TWIDDLE[t + 128], (imaginary, -real))


class SeedTest(unittest.TestCase):
    def test_endpoints(self):
        self.assertEqual(len(SEED), 128)
        self.assertEqual(SEED[0], 65281)
        self.assertEqual(SEED[127], 32832)
        self.assertTrue(all(a > b for a, b in zip(SEED, SEED[1:])))

    def test_newton_step_accuracy_over_every_seed(self):
        # r1 approximates 2**(e + 16) / D to within two LSBs
        worst = 0.0
        for mantissa in range(1 << 15, 1 << 16):
            value, exponent = reciprocal(mantissa)
            self.assertEqual(exponent, 15)
            self.assertLess(value, 1 << 17)
            worst = max(worst, abs(value - 2 ** 31 / mantissa))
        self.assertLess(worst, 2.0)

    def test_hand_computed_reciprocal(self):
        # D = 2,000,000: e = 20, mq = 62500, j = 116, r0 = 34309,
        # u = 2**32 - 62500 * 34309 = 2150654796, r1 = rnd(r0 * u, 31) = 34360
        self.assertEqual(SEED[116], 34309)
        self.assertEqual(reciprocal(2000000), (34360, 20))
        self.assertEqual(reciprocal(1 << 15), (65535, 15))

    def test_exponent_and_mantissa(self):
        for determinant in (1, 3, 1000, 1 << 15, (1 << 40) + 12345, 987654321987):
            value, exponent = reciprocal(determinant)
            self.assertEqual(exponent, determinant.bit_length() - 1)
            relative = value / 2 ** (exponent + 16) * determinant
            self.assertAlmostEqual(relative, 1.0, delta=1e-4)


if __name__ == "__main__":
    unittest.main()
