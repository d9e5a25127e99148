# ------------------------------------------------------------------------------
# twiddle.py  Twiddle factors and reciprocal seed table
# ------------------------------------------------------------------------------

import math
from fractions import Fraction

from .arith import clamp

TWIDDLE_COUNT = 256
SEED_COUNT = 128


def round_real(value):
    # Python rounds floats and fractions half to even
    return round(value)


def _twiddle(t):
    angle = 2.0 * math.pi * t / 512.0
    real = 32768.0 * math.cos(angle)
    imaginary = -32768.0 * math.sin(angle)
    for part in (real, imaginary):
        fraction = abs(part - math.floor(part) - 0.5)
        if fraction < 1e-6:
            raise ArithmeticError(f"twiddle {t} too close to a rounding tie")
    return (clamp(round_real(real), -32767, 32767),
            clamp(round_real(imaginary), -32767, 32767))


def _seed(j):
    return round_real(Fraction(1 << 31, (1 << 15) + 256 * j + 128))


TWIDDLE = tuple(_twiddle(t) for t in range(TWIDDLE_COUNT))
SEED = tuple(_seed(j) for j in range(SEED_COUNT))


def twiddle(t):
    return TWIDDLE[t]


def seed(j):
    return SEED[j]
