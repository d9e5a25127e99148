# ------------------------------------------------------------------------------
# solver.py  Per-slot 2x2 widely-linear weight solve
# ------------------------------------------------------------------------------

from .arith import cmul, conj, csub, rnd, sat
from .pairs import SLOTS, Weights
from .twiddle import SEED


def reciprocal(determinant):
    exponent = determinant.bit_length() - 1
    if exponent >= 15:
        mantissa = determinant >> (exponent - 15)
    else:
        mantissa = determinant << (15 - exponent)
    first = SEED[(mantissa >> 8) - 128]
    error = (1 << 32) - mantissa * first
    second = rnd(first * error, 31)
    return second, exponent


def _scale(numerator, reciprocal_value, shift):
    return (sat(rnd(numerator[0] * reciprocal_value, shift), 16),
            sat(rnd(numerator[1] * reciprocal_value, shift), 16))


def solve_slot(cov, loading, floor_shift):
    floor_shift = max(1, floor_shift)
    a = cov.pk + loading
    b = cov.pm + loading
    c = cov.c
    determinant = a * b - (c[0] * c[0] + c[1] * c[1])
    if determinant <= (a + b) << floor_shift:
        return Weights()

    c_conj = conj(c)
    n1 = csub((b * cov.s1[0], b * cov.s1[1]), cmul(c_conj, cov.s2))
    n2 = csub((a * cov.s2[0], a * cov.s2[1]), cmul(c, cov.s1))
    n3 = csub((a * cov.s3[0], a * cov.s3[1]), cmul(c_conj, cov.s4))
    n4 = csub((b * cov.s4[0], b * cov.s4[1]), cmul(c, cov.s3))

    value, exponent = reciprocal(determinant)
    shift = exponent + 4
    return Weights(_scale(n1, value, shift), _scale(n2, value, shift),
                   _scale(n3, value, shift), _scale(n4, value, shift))


def run_batch(covariance, weights, pointer, size, loading, floor_shift):
    for offset in range(size):
        slot = (pointer + offset) % SLOTS
        weights[slot] = solve_slot(covariance[slot], loading, floor_shift)
    return (pointer + size) % SLOTS
