# ------------------------------------------------------------------------------
# test_cancellation.py  Residual of a one-tap widely-linear leakage
# ------------------------------------------------------------------------------

import math
import random
import unittest

from hakodate_sic import registers as reg
from hakodate_sic.core import OP_END, OP_WRITE, Event, Model, Sample
from hakodate_sic.signals import Leakage

BLOCKS = 10


class CancellationTest(unittest.TestCase):
    def residual_db(self, direct, image):
        rng = random.Random(17)
        source = Leakage(rng, 4096.0, direct=(direct,), image=(image,), noise_rms=2.0)
        settings = reg.make_settings(forget_shift=2, forward_mask=0x01F, inverse_mask=0x00F)
        events = [Event(500, OP_WRITE, addr=reg.CONFIG, data=settings.config),
                  Event(600, OP_WRITE, addr=reg.SCALE, data=settings.scale),
                  Event(800, OP_WRITE, addr=reg.APPLY, data=1)]
        samples = []
        for k in range(BLOCKS * 384):
            rx, ref = source()
            samples.append(Sample(1000 + k * 100000 // 6144, rx, ref))
        events.append(Event(samples[-1].cycle + 12000, OP_END))
        outputs, _ = Model().run(samples, events)

        tail = slice(-3 * 384, None)
        received = sum(s.rx[0] ** 2 + s.rx[1] ** 2 for s in samples[tail])
        cleaned = sum(v[0] ** 2 + v[1] ** 2 for _, v in outputs[tail])
        return 10 * math.log10(cleaned / received)

    def test_widely_linear_leakage_is_cancelled(self):
        figure = self.residual_db(0.7 - 0.3j, 0.05 + 0.04j)
        print(f"\nresidual after {BLOCKS} blocks: {figure:.1f} dB")
        self.assertLess(figure, -30.0)

    def test_image_only_leakage_leaves_slot_zero(self):
        # Slot 0 is solved strictly linearly, so bins 0 and 256 keep their image
        # leakage and the residual cannot go below 10 log10(2 / 512) = -24 dB.
        figure = self.residual_db(0.0, 0.5j)
        print(f"\nimage-only residual after {BLOCKS} blocks: {figure:.1f} dB")
        self.assertLess(figure, -22.0)
        self.assertGreater(figure, -30.0)


if __name__ == "__main__":
    unittest.main()
