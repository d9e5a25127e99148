# ------------------------------------------------------------------------------
# signals.py  Seeded test signals for the generated cases
# ------------------------------------------------------------------------------

import cmath
import math

from .arith import sat


def _quantize(value):
    return (sat(round(value.real), 16), sat(round(value.imag), 16))


class Leakage:
    # Received samples are a short widely-linear FIR of the reference plus noise
    def __init__(self, rng, ref_rms, direct, image, noise_rms=0.0, real_ref=False):
        self.rng = rng
        self.ref_rms = ref_rms
        self.direct = list(direct)
        self.image = list(image)
        self.noise_rms = noise_rms
        self.real_ref = real_ref
        self.past = [0j] * max(len(self.direct), len(self.image))

    def _reference(self):
        scale = self.ref_rms if self.real_ref else self.ref_rms / math.sqrt(2.0)
        real = self.rng.gauss(0.0, scale)
        imaginary = 0.0 if self.real_ref else self.rng.gauss(0.0, scale)
        return complex(*_quantize(complex(real, imaginary)))

    def __call__(self):
        ref = self._reference()
        self.past = [ref] + self.past[:-1]
        rx = sum(h * x for h, x in zip(self.direct, self.past))
        rx += sum(g * x.conjugate() for g, x in zip(self.image, self.past))
        if self.noise_rms:
            spread = self.noise_rms / math.sqrt(2.0)
            rx += complex(self.rng.gauss(0.0, spread), self.rng.gauss(0.0, spread))
        return _quantize(rx), (int(ref.real), int(ref.imag))


class FullScale:
    def __init__(self, rng):
        self.rng = rng

    def __call__(self):
        values = [self.rng.choice((-32768, 32767, self.rng.randint(-32768, 32767)))
                  for _ in range(4)]
        return (values[0], values[1]), (values[2], values[3])


class Tone:
    def __init__(self, rx_bin, ref_bin, rx_amplitude, ref_amplitude):
        self.rx_step = 2.0 * math.pi * rx_bin / 512.0
        self.ref_step = 2.0 * math.pi * ref_bin / 512.0
        self.rx_amplitude = rx_amplitude
        self.ref_amplitude = ref_amplitude
        self.n = 0

    def __call__(self):
        rx = self.rx_amplitude * cmath.exp(1j * self.rx_step * self.n)
        ref = self.ref_amplitude * cmath.exp(1j * self.ref_step * self.n)
        self.n += 1
        return _quantize(rx), _quantize(ref)


class SilentReference:
    def __init__(self, rng, rx_rms):
        self.rng = rng
        self.spread = rx_rms / math.sqrt(2.0)

    def __call__(self):
        rx = complex(self.rng.gauss(0.0, self.spread), self.rng.gauss(0.0, self.spread))
        return _quantize(rx), (0, 0)


class Nyquist:
    # rx = ref, alternating between -level and +level on both parts
    def __init__(self, level):
        self.level = level
        self.n = 0

    def __call__(self):
        value = -self.level if self.n % 2 == 0 else self.level
        self.n += 1
        return (value, value), (value, value)
