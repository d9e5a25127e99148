# ------------------------------------------------------------------------------
# arith.py  Rounding, saturation and complex integer arithmetic
# ------------------------------------------------------------------------------


def rnd(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat(value, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return max(bottom, min(top, value))


def usat(value, width):
    return max(0, min((1 << width) - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def bitrev9(address):
    result = 0
    for bit in range(9):
        result = (result << 1) | ((address >> bit) & 1)
    return result


# ==============================================================================
# Complex values as (I, Q) integer pairs
# ==============================================================================

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def cshift(a, shift):
    return (a[0] << shift, a[1] << shift)


def power(a):
    return a[0] * a[0] + a[1] * a[1]


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value
