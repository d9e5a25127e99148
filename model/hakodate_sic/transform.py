# ------------------------------------------------------------------------------
# transform.py  Forward and inverse radix-2 transforms
# ------------------------------------------------------------------------------

from .arith import rnd, sat
from .twiddle import TWIDDLE

POINTS = 512
PASSES = 9


def forward(block, mask):
    data = list(block)

    for p in range(PASSES):
        half = 256 >> p
        halve = (mask >> p) & 1
        for q in range(256):
            low_bits = q & (half - 1)
            i0 = ((q - low_bits) << 1) | low_bits
            i1 = i0 + half
            a_i, a_q = data[i0]
            b_i, b_q = data[i1]
            w_i, w_q = TWIDDLE[low_bits << p]
            d_i = a_i - b_i
            d_q = a_q - b_q
            data[i0] = (sat(rnd(a_i + b_i, halve), 16),
                        sat(rnd(a_q + b_q, halve), 16))
            data[i1] = (sat(rnd(d_i * w_i - d_q * w_q, 15 + halve), 16),
                        sat(rnd(d_i * w_q + d_q * w_i, 15 + halve), 16))

    return data


def inverse(spectrum, mask):
    data = list(spectrum)

    for p in range(PASSES):
        half = 1 << p
        halve = (mask >> p) & 1
        shift = 15 + halve
        for q in range(256):
            low_bits = q & (half - 1)
            i0 = ((q - low_bits) << 1) | low_bits
            i1 = i0 + half
            a_i, a_q = data[i0]
            b_i, b_q = data[i1]
            w_i, w_q = TWIDDLE[low_bits << (8 - p)]
            # b * conj(W)
            m_i = b_i * w_i + b_q * w_q
            m_q = b_q * w_i - b_i * w_q
            data[i0] = (sat(rnd((a_i << 15) + m_i, shift), 16),
                        sat(rnd((a_q << 15) + m_q, shift), 16))
            data[i1] = (sat(rnd((a_i << 15) - m_i, shift), 16),
                        sat(rnd((a_q << 15) - m_q, shift), 16))

    return data
