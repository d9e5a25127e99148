# ------------------------------------------------------------------------------
# test_pairs.py  Pair-slot map, covariance update and cancellation
# ------------------------------------------------------------------------------

import unittest

from hakodate_sic.arith import bitrev9
from hakodate_sic.pairs import SLOT_MAP, Covariance, Weights, cancel, update


class SlotMapTest(unittest.TestCase):
    def test_named_slots(self):
        self.assertEqual(SLOT_MAP[0], (0, 1))
        self.assertEqual(SLOT_MAP[1], (2, 3))
        self.assertEqual(SLOT_MAP[3], (6, 5))
        self.assertEqual(SLOT_MAP[128], (256, 511))
        self.assertEqual(SLOT_MAP[255], (510, 257))

    def test_named_slot_bins(self):
        bins = {s: tuple(bitrev9(a) for a in SLOT_MAP[s]) for s in (0, 1, 3, 128, 255)}
        self.assertEqual(bins, {0: (0, 256), 1: (128, 384), 3: (192, 320),
                                128: (1, 511), 255: (255, 257)})

    def test_every_address_once(self):
        addresses = [a for pair in SLOT_MAP for a in pair]
        self.assertEqual(sorted(addresses), list(range(512)))

    def test_members_are_mirrors(self):
        for slot in range(1, 256):
            address_k, address_m = SLOT_MAP[slot]
            self.assertEqual(address_k % 2, 0)
            k = bitrev9(address_k)
            self.assertLess(k, 256)
            self.assertEqual(bitrev9(address_m), 512 - k)

    def test_members_in_different_banks(self):
        def bank(a):
            parity = bin(a & 0xFE).count("1") & 1
            return (parity << 1) | ((a ^ (a >> 8)) & 1)
        for address_k, address_m in SLOT_MAP:
            self.assertNotEqual(bank(address_k), bank(address_m))


class UpdateTest(unittest.TestCase):
    def test_hand_computed_update(self):
        cov = Covariance()
        # X_k = 300 + 100j, X_m = -200 + 50j, Y_k = 1000, Y_m = 10j
        update(cov, 5, (1000, 0), (300, 100), (0, 10), (-200, 50), 2)
        # |X_k|**2 = 100000 -> rnd(., 11) = 49 -> 0 + rnd(49, 2) = 12
        self.assertEqual(cov.pk, 12)
        # |X_m|**2 = 42500 -> 21 -> rnd(21, 2) = 5
        self.assertEqual(cov.pm, 5)
        # c = X_k X_m = -65000 - 5000j -> (-32, -2) -> (-8, 0)
        self.assertEqual(cov.c, (-8, 0))
        # s1 = conj(X_k) Y_k = 300000 - 100000j -> (146, -49) -> (36, -12)
        self.assertEqual(cov.s1, (36, -12))
        # s2 = X_m Y_k = -200000 + 50000j -> (-98, 24) -> (-24, 6)
        self.assertEqual(cov.s2, (-24, 6))
        # s3 = conj(X_m) Y_m = -500 - 2000j -> (0, -1) -> (0, 0)
        self.assertEqual(cov.s3, (0, 0))
        # s4 = X_k Y_m = -1000 + 3000j -> (0, 1) -> (0, 0)
        self.assertEqual(cov.s4, (0, 0))

    def test_forget_zero_takes_instant_value(self):
        cov = Covariance()
        cov.pk = 4000
        update(cov, 1, (0, 0), (2048, 0), (0, 0), (0, 0), 0)
        self.assertEqual(cov.pk, 2048)

    def test_leaky_average_stops_half_a_step_short(self):
        # rnd(8, 4) is a tie that goes to 0, so the entry settles 8 below 8192
        cov = Covariance()
        for _ in range(200):
            update(cov, 7, (0, 0), (4096, 0), (0, 0), (0, 0), 4)
        self.assertEqual(cov.pk, 8184)

    def test_cross_terms_saturate(self):
        cov = Covariance()
        corner = (-32768, -32768)
        update(cov, 9, corner, corner, (0, 0), corner, 0)
        self.assertEqual(cov.c, (0, (1 << 20) - 1))
        self.assertEqual(cov.s1, ((1 << 20) - 1, 0))
        self.assertEqual(cov.s2, (0, (1 << 20) - 1))
        self.assertEqual(cov.pk, 1 << 20)

    def test_instant_value_is_clamped_before_the_update(self):
        # i = 2**20 - 1 after the clamp, so i - v = 2**20 - 2 halves to 2**19 - 1
        cov = Covariance()
        cov.s1 = (1, 0)
        corner = (-32768, -32768)
        update(cov, 9, corner, corner, (0, 0), (0, 0), 1)
        self.assertEqual(cov.s1, (1 << 19, 0))

    def test_slot_zero_is_strictly_linear(self):
        cov = Covariance()
        update(cov, 0, (5000, 0), (3000, 0), (4000, 0), (2000, 0), 0)
        self.assertEqual((cov.c, cov.s2, cov.s4), ((0, 0), (0, 0), (0, 0)))
        self.assertNotEqual(cov.s1, (0, 0))
        self.assertNotEqual(cov.s3, (0, 0))


class CancelTest(unittest.TestCase):
    def test_hand_computed_cancel(self):
        # W1k = 0.5, W2k = 0.25j, X_k = 100, X_m = 40 + 20j
        weights = Weights((2048, 0), (0, 1024), (4096, 0), (0, 0))
        e_k, e_m = cancel(weights, (70, 30), (100, 0), (500, 0), (40, 20))
        # 0.5 * 100 + 0.25j * (40 - 20j) = 55 + 10j
        self.assertEqual(e_k, (15, 20))
        # 1.0 * (40 + 20j)
        self.assertEqual(e_m, (460, -20))

    def test_rounds_the_sum_once(self):
        # 0.5 * 1 and 0.5 * 1 would each round to 0, their sum is exactly 1
        weights = Weights((2048, 0), (2048, 0), (0, 0), (0, 0))
        e_k, _ = cancel(weights, (0, 0), (1, 0), (0, 0), (1, 0))
        self.assertEqual(e_k, (-1, 0))

    def test_output_saturates(self):
        weights = Weights((-32768, 0), (0, 0), (0, 0), (0, 0))
        e_k, _ = cancel(weights, (30000, 0), (10000, 0), (0, 0), (0, 0))
        self.assertEqual(e_k, (32767, 0))


if __name__ == "__main__":
    unittest.main()
