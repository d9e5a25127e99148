# ------------------------------------------------------------------------------
# test_transform.py  Forward and inverse transforms
# ------------------------------------------------------------------------------

import cmath
import math
import random
import unittest

from hakodate_sic.arith import bitrev9
from hakodate_sic.transform import forward, inverse


def random_block(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(512)]


class ForwardTest(unittest.TestCase):
    def test_tone_lands_at_bit_reversed_address(self):
        for k in (0, 1, 37, 128, 255, 256, 300, 511):
            block = [(round(16000 * math.cos(2 * math.pi * k * n / 512)),
                      round(16000 * math.sin(2 * math.pi * k * n / 512))) for n in range(512)]
            spectrum = forward(block, 0x1FF)
            address = bitrev9(k)
            peak = max(range(512), key=lambda a: abs(complex(*spectrum[a])))
            self.assertEqual(peak, address, k)
            self.assertAlmostEqual(abs(complex(*spectrum[address])), 16000, delta=4)
            others = max(abs(complex(*spectrum[a])) for a in range(512) if a != address)
            self.assertLessEqual(others, 3)

    def test_matches_scaled_dft(self):
        rng = random.Random(5)
        block = random_block(rng, 8000)
        spectrum = forward(block, 0x1FF)
        for k in range(0, 512, 23):
            exact = sum(complex(*block[n]) * cmath.exp(-2j * math.pi * k * n / 512)
                        for n in range(512)) / 512
            self.assertLess(abs(complex(*spectrum[bitrev9(k)]) - exact), 2.0, k)

    def test_unhalved_pass_saturates(self):
        block = [(30000, -30000)] * 512
        spectrum = forward(block, 0x000)
        self.assertEqual(spectrum[0], (32767, -32768))

    def test_hand_computed_two_point_pass(self):
        # impulse at n = 256: only pass 0 mixes it, every bin equals -1 after halving
        block = [(0, 0)] * 512
        block[256] = (512, 0)
        spectrum = forward(block, 0x1FF)
        for k in range(512):
            expected = 1 if k % 2 == 0 else -1
            self.assertEqual(spectrum[bitrev9(k)], (expected, 0), k)


class RoundTripTest(unittest.TestCase):
    def check(self, forward_mask, inverse_mask, amplitude, limit_rms, limit_peak):
        rng = random.Random(forward_mask * 1000 + inverse_mask)
        block = random_block(rng, amplitude)
        result = inverse(forward(block, forward_mask), inverse_mask)
        errors = [abs(a[p] - b[p]) for a, b in zip(block, result) for p in (0, 1)]
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        self.assertLess(rms, limit_rms, (forward_mask, inverse_mask, rms))
        self.assertLess(max(errors), limit_peak, (forward_mask, inverse_mask))
        return rms

    def test_nine_halvings_reconstruct(self):
        # Rounding noise of the halved forward passes (about 1/3 LSB**2 a bin)
        # is summed over 512 bins by an unhalved inverse, about 13 LSB rms.
        self.check(0x1FF, 0x000, 8000, 16.0, 60)
        self.check(0x01F, 0x00F, 8000, 4.0, 16)
        self.check(0x00F, 0x1F0, 1000, 3.0, 12)
        self.check(0x000, 0x1FF, 60, 1.0, 3)

    def test_impulse_spectrum_gives_exponential(self):
        spectrum = [(0, 0)] * 512
        spectrum[bitrev9(5)] = (64, 0)
        samples = inverse(spectrum, 0x000)
        for n in range(512):
            exact = 64 * cmath.exp(2j * math.pi * 5 * n / 512)
            self.assertLess(abs(complex(*samples[n]) - exact), 1.5, n)


if __name__ == "__main__":
    unittest.main()
