# ------------------------------------------------------------------------------
# pairs.py  Pair-slot map, covariance update and cancellation
# ------------------------------------------------------------------------------

from .arith import cmul, conj, rnd, sat, usat

SLOTS = 256
POWER_BITS = 22
CROSS_BITS = 21
ZERO = (0, 0)


def slot_addresses(slot):
    if slot == 0:
        return 0, 1
    address = 2 * slot
    top = address.bit_length() - 1
    return address, address ^ ((1 << top) - 1)


SLOT_MAP = tuple(slot_addresses(s) for s in range(SLOTS))


class Covariance:
    __slots__ = ("pk", "pm", "c", "s1", "s2", "s3", "s4")

    def __init__(self):
        self.pk = 0
        self.pm = 0
        self.c = ZERO
        self.s1 = ZERO
        self.s2 = ZERO
        self.s3 = ZERO
        self.s4 = ZERO

    def entries(self):
        return (self.pk, self.pm, self.c, self.s1, self.s2, self.s3, self.s4)


class Weights:
    __slots__ = ("w1k", "w2k", "w1m", "w2m")

    def __init__(self, w1k=ZERO, w2k=ZERO, w1m=ZERO, w2m=ZERO):
        self.w1k = w1k
        self.w2k = w2k
        self.w1m = w1m
        self.w2m = w2m

    def entries(self):
        return (self.w1k, self.w2k, self.w1m, self.w2m)


def _update_power(value, product, forget):
    instant = usat(rnd(product, 11), POWER_BITS)
    return usat(value + rnd(instant - value, forget), POWER_BITS)


def _update_cross_part(value, product, forget):
    instant = sat(rnd(product, 11), CROSS_BITS)
    return sat(value + rnd(instant - value, forget), CROSS_BITS)


def _update_cross(value, product, forget):
    return (_update_cross_part(value[0], product[0], forget),
            _update_cross_part(value[1], product[1], forget))


def update(cov, slot, y_k, x_k, y_m, x_m, forget):
    pk = x_k[0] * x_k[0] + x_k[1] * x_k[1]
    pm = x_m[0] * x_m[0] + x_m[1] * x_m[1]
    s1 = cmul(conj(x_k), y_k)
    s3 = cmul(conj(x_m), y_m)

    # slot 0 pairs bins 0 and 256, which are solved strictly linearly
    if slot == 0:
        c = s2 = s4 = ZERO
    else:
        c = cmul(x_k, x_m)
        s2 = cmul(x_m, y_k)
        s4 = cmul(x_k, y_m)

    cov.pk = _update_power(cov.pk, pk, forget)
    cov.pm = _update_power(cov.pm, pm, forget)
    cov.c = _update_cross(cov.c, c, forget)
    cov.s1 = _update_cross(cov.s1, s1, forget)
    cov.s2 = _update_cross(cov.s2, s2, forget)
    cov.s3 = _update_cross(cov.s3, s3, forget)
    cov.s4 = _update_cross(cov.s4, s4, forget)


def _cancel(y, w_direct, x_direct, w_image, x_image):
    direct = cmul(w_direct, x_direct)
    image = cmul(w_image, conj(x_image))
    return (sat(y[0] - rnd(direct[0] + image[0], 12), 16),
            sat(y[1] - rnd(direct[1] + image[1], 12), 16))


def cancel(weights, y_k, x_k, y_m, x_m):
    e_k = _cancel(y_k, weights.w1k, x_k, weights.w2k, x_m)
    e_m = _cancel(y_m, weights.w1m, x_m, weights.w2m, x_k)
    return e_k, e_m


def process_bins(y_spectrum, x_spectrum, covariance, weights, forget):
    cleaned = list(y_spectrum)
    for slot in range(SLOTS):
        address_k, address_m = SLOT_MAP[slot]
        y_k = y_spectrum[address_k]
        y_m = y_spectrum[address_m]
        x_k = x_spectrum[address_k]
        x_m = x_spectrum[address_m]
        update(covariance[slot], slot, y_k, x_k, y_m, x_m, forget)
        cleaned[address_k], cleaned[address_m] = cancel(weights[slot], y_k, x_k, y_m, x_m)
    return cleaned
