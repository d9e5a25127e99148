# ------------------------------------------------------------------------------
# test_arith.py  Rounding, saturation and bit reversal
# ------------------------------------------------------------------------------

import unittest

from hakodate_sic.arith import bitrev9, rnd, sat, usat


class RoundTest(unittest.TestCase):
    def test_shift_zero_passes_value(self):
        for value in (-7, -1, 0, 1, 12345):
            self.assertEqual(rnd(value, 0), value)

    def test_ties_go_to_even(self):
        cases = [
            (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
            (1, 1, 0), (3, 1, 2), (-1, 1, 0), (-3, 1, -2),
            (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
            (2 ** 14, 15, 0), (3 * 2 ** 14, 15, 2),
        ]
        for value, shift, expected in cases:
            self.assertEqual(rnd(value, shift), expected, (value, shift))

    def test_non_ties_go_to_nearest(self):
        cases = [(9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3), (2049, 11, 1),
                 (1023, 11, 0), (1025, 11, 1), (-1025, 11, -1)]
        for value, shift, expected in cases:
            self.assertEqual(rnd(value, shift), expected, (value, shift))

    def test_matches_exact_rounding(self):
        for shift in range(1, 6):
            for value in range(-200, 201):
                exact = value / 2 ** shift
                self.assertEqual(rnd(value, shift), round(exact), (value, shift))


class SaturateTest(unittest.TestCase):
    def test_signed(self):
        self.assertEqual(sat(32768, 16), 32767)
        self.assertEqual(sat(-32769, 16), -32768)
        self.assertEqual(sat(-32768, 16), -32768)
        self.assertEqual(sat(1 << 20, 21), (1 << 20) - 1)
        self.assertEqual(sat(123, 16), 123)

    def test_unsigned(self):
        self.assertEqual(usat(-1, 22), 0)
        self.assertEqual(usat(1 << 22, 22), (1 << 22) - 1)
        self.assertEqual(usat(77, 22), 77)


class BitReverseTest(unittest.TestCase):
    def test_values(self):
        self.assertEqual(bitrev9(0), 0)
        self.assertEqual(bitrev9(1), 256)
        self.assertEqual(bitrev9(2), 128)
        self.assertEqual(bitrev9(3), 384)
        self.assertEqual(bitrev9(511), 511)
        self.assertEqual(sorted(bitrev9(a) for a in range(512)), list(range(512)))


if __name__ == "__main__":
    unittest.main()
