#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pair_engine_vectors.py  Pair subsystem bench vectors from the reference model
# ------------------------------------------------------------------------------
"""Command files for sic_pair_engine_tb, one command a line, arguments in hex:

    clear                          table clear, then expect zero tables
    preload SLOT COV WEIGHTS       write a covariance and weight word directly
    spectrum ADDRESS WORD          workspace word {Y_I, Y_Q, X_I, X_Q}
    bins FORGET                    per-bin phase, followed by 256 expect lines
    expect SLOT E_K E_M            cleaned pair of a slot ({E_I, E_Q} each)
    solve LOADING FLOOR HALF       solver batch
    solver POINTER BATCHES         expected solver status after the batch
    tables                         followed by 256 table lines
    table SLOT COV WEIGHTS         expected covariance and weight words
    end
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from hakodate_sic import pairs, solver  # noqa: E402
from hakodate_sic.arith import cmul, conj, csub, power, rnd, to_unsigned  # noqa: E402
from hakodate_sic.twiddle import SEED  # noqa: E402

SLOTS = pairs.SLOTS
CROSS = ("c", "s1", "s2", "s3", "s4")


# ==============================================================================
# Word packing
# ==============================================================================

def pack_covariance(cov):
    word = (cov.pk << 234) | (cov.pm << 212)
    position = 212
    for name in CROSS:
        for part in getattr(cov, name):
            position -= 21
            word |= to_unsigned(part, 21) << position
    return word


def pack_weights(weights):
    word = 0
    for entry in weights.entries():
        for part in entry:
            word = (word << 16) | to_unsigned(part, 16)
    return word


# ==============================================================================
# Stimulus shapes
# ==============================================================================

def sample(rng, shape):
    if shape == "full":
        return rng.randint(-32768, 32767)
    if shape == "extreme":
        return rng.choice((-32768, -32767, -1, 0, 1, 32766, 32767))
    if shape == "small":
        return rng.randint(-64, 64)
    if shape == "mixed":
        return rng.randint(-2048, 2047)
    if shape == "gauss":
        return max(-32768, min(32767, int(rng.gauss(0, 4000))))
    if shape == "coarse":
        return 32 * rng.randint(-1024, 1023)
    if shape == "zero":
        return 0
    raise ValueError(shape)


def clamp16(value):
    return max(-32768, min(32767, value))


def make_spectrum(rng, shape):
    """Y and X at the 512 workspace addresses, with leakage of X into Y."""
    y_spectrum = []
    x_spectrum = []
    gain = (rng.randint(-4096, 4096), rng.randint(-4096, 4096))
    image = (rng.randint(-512, 512), rng.randint(-512, 512))
    x_shape, y_shape = shape
    for _ in range(512):
        if x_shape == "real":
            x = (rng.randint(-20000, 20000), 0)
        else:
            x = (sample(rng, x_shape), sample(rng, x_shape))
        y = (sample(rng, y_shape), sample(rng, y_shape))
        y_spectrum.append(y)
        x_spectrum.append(x)
    for slot in range(SLOTS):
        address_k, address_m = pairs.SLOT_MAP[slot]
        for address, mirror in ((address_k, address_m), (address_m, address_k)):
            x = x_spectrum[address]
            xm = x_spectrum[mirror]
            leak = ((gain[0] * x[0] - gain[1] * x[1] + image[0] * xm[0] + image[1] * xm[1]) >> 12,
                    (gain[0] * x[1] + gain[1] * x[0] + image[1] * xm[0] - image[0] * xm[1]) >> 12)
            if y_shape != "extreme":
                y = y_spectrum[address]
                y_spectrum[address] = (clamp16(y[0] + leak[0]), clamp16(y[1] + leak[1]))
    return y_spectrum, x_spectrum


# ==============================================================================
# Scenario writer
# ==============================================================================

def is_tie(value, shift):
    return shift > 0 and value % (1 << shift) == 1 << (shift - 1)


class Coverage:
    """Rounding ties and saturation edges met by the vectors."""

    KINDS = ("instant", "forget", "cancel", "weight", "saturated weight", "saturated cancel",
             "weight 32768", "cancel 32768")

    def __init__(self):
        self.counts = dict.fromkeys(self.KINDS, 0)
        self.seeds = set()
        self.solved = 0
        self.floored = 0

    def bins(self, covariance, weights, y_spectrum, x_spectrum, forget):
        for slot in range(SLOTS):
            address_k, address_m = pairs.SLOT_MAP[slot]
            y_k, x_k = y_spectrum[address_k], x_spectrum[address_k]
            y_m, x_m = y_spectrum[address_m], x_spectrum[address_m]
            products = [power(x_k), power(x_m)]
            products += list(cmul(conj(x_k), y_k)) + list(cmul(conj(x_m), y_m))
            self.counts["instant"] += sum(is_tie(u, 11) for u in products)
            cov = covariance[slot]
            for value, product in ((cov.s1[0], products[-4]), (cov.s1[1], products[-3])):
                instant = max(-(1 << 20), min((1 << 20) - 1, rnd(product, 11)))
                self.counts["forget"] += is_tie(instant - value, forget)
            w = weights[slot]
            for y, w_direct, x_direct, w_image, x_image in ((y_k, w.w1k, x_k, w.w2k, x_m),
                                                            (y_m, w.w1m, x_m, w.w2m, x_k)):
                direct = cmul(w_direct, x_direct)
                image = cmul(w_image, conj(x_image))
                for part in range(2):
                    total = direct[part] + image[part]
                    self.counts["cancel"] += is_tie(total, 12)
                    cleaned = y[part] - rnd(total, 12)
                    self.counts["saturated cancel"] += not -32768 <= cleaned <= 32767
                    self.counts["cancel 32768"] += cleaned == 32768

    def solve(self, cov, loading, floor_shift):
        a = cov.pk + loading
        b = cov.pm + loading
        determinant = a * b - (cov.c[0] ** 2 + cov.c[1] ** 2)
        if determinant <= (a + b) << max(1, floor_shift):
            self.floored += 1
            return
        self.solved += 1
        value, exponent = solver.reciprocal(determinant)
        mantissa = determinant >> (exponent - 15) if exponent >= 15 else determinant << (15 - exponent)
        self.seeds.add((mantissa >> 8) - 128)
        c_conj = conj(cov.c)
        numerators = (csub((b * cov.s1[0], b * cov.s1[1]), cmul(c_conj, cov.s2)),
                      csub((a * cov.s2[0], a * cov.s2[1]), cmul(cov.c, cov.s1)),
                      csub((a * cov.s3[0], a * cov.s3[1]), cmul(c_conj, cov.s4)),
                      csub((b * cov.s4[0], b * cov.s4[1]), cmul(cov.c, cov.s3)))
        for numerator in numerators:
            for part in numerator:
                self.counts["weight"] += is_tie(part * value, exponent + 4)
                weight = rnd(part * value, exponent + 4)
                self.counts["saturated weight"] += not -32768 <= weight <= 32767
                self.counts["weight 32768"] += weight == 32768


class Scenario:
    def __init__(self, path, coverage):
        self.coverage = coverage
        self.handle = open(path, "w")
        self.covariance = [pairs.Covariance() for _ in range(SLOTS)]
        self.weights = [pairs.Weights() for _ in range(SLOTS)]
        self.pointer = 0
        self.batches = 0

    def line(self, text):
        self.handle.write(text + "\n")

    def tables(self):
        self.line("tables")
        for slot in range(SLOTS):
            self.line(f"table {slot:02x} {pack_covariance(self.covariance[slot]):064x} "
                      f"{pack_weights(self.weights[slot]):032x}")

    def clear(self):
        self.line("clear")
        self.covariance = [pairs.Covariance() for _ in range(SLOTS)]
        self.weights = [pairs.Weights() for _ in range(SLOTS)]
        self.pointer = 0
        self.batches = 0
        self.line(f"solver {self.pointer:02x} {self.batches:04x}")
        self.tables()

    def preload(self, slot, cov, weights):
        self.covariance[slot] = cov
        self.weights[slot] = weights
        self.line(f"preload {slot:02x} {pack_covariance(cov):064x} {pack_weights(weights):032x}")

    def bins(self, y_spectrum, x_spectrum, forget):
        for address in range(512):
            y = y_spectrum[address]
            x = x_spectrum[address]
            word = 0
            for part in (y[0], y[1], x[0], x[1]):
                word = (word << 16) | to_unsigned(part, 16)
            self.line(f"spectrum {address:03x} {word:016x}")
        self.line(f"bins {forget:x}")
        self.coverage.bins(self.covariance, self.weights, y_spectrum, x_spectrum, forget)
        cleaned = pairs.process_bins(y_spectrum, x_spectrum, self.covariance, self.weights, forget)
        for slot in range(SLOTS):
            address_k, address_m = pairs.SLOT_MAP[slot]
            e_k = cleaned[address_k]
            e_m = cleaned[address_m]
            self.line(f"expect {slot:02x} {to_unsigned(e_k[0], 16):04x}{to_unsigned(e_k[1], 16):04x} "
                      f"{to_unsigned(e_m[0], 16):04x}{to_unsigned(e_m[1], 16):04x}")
        self.tables()

    def solve(self, loading, floor_shift, half):
        size = 64 if half else 128
        for offset in range(size):
            self.coverage.solve(self.covariance[(self.pointer + offset) % SLOTS], loading, floor_shift)
        self.line(f"solve {loading:05x} {floor_shift:x} {int(half):x}")
        self.pointer = solver.run_batch(self.covariance, self.weights, self.pointer, size,
                                        loading, floor_shift)
        self.batches = (self.batches + 1) % 65536
        self.line(f"solver {self.pointer:02x} {self.batches:04x}")
        self.tables()

    def close(self):
        self.line("end")
        self.handle.close()


# ==============================================================================
# Covariance words for the solver
# ==============================================================================

def random_covariance(rng, full_range):
    cov = pairs.Covariance()
    if full_range:
        cov.pk = rng.randint(0, (1 << 22) - 1)
        cov.pm = rng.randint(0, (1 << 22) - 1)
        parts = [rng.randint(-(1 << 20), (1 << 20) - 1) for _ in range(10)]
    else:
        cov.pk = rng.randint(0, 1 << 20)
        cov.pm = rng.randint(0, 1 << 20)
        limit = int((cov.pk * cov.pm) ** 0.5)
        parts = [rng.randint(-limit, limit) // 2 for _ in range(2)]
        parts += [rng.randint(-(1 << 20), (1 << 20) - 1) >> rng.randint(0, 12) for _ in range(8)]
    for n, name in enumerate(CROSS):
        setattr(cov, name, (parts[2 * n], parts[2 * n + 1]))
    return cov


def seed_covariance(rng, index, loading):
    """A word whose determinant uses seed entry index and is not floored."""
    while True:
        a = rng.randint(1 << 14, (1 << 22) - 1)
        exponent = rng.randint(30, 44)
        mantissa = (1 << 15) + 256 * index + rng.randint(0, 255)
        target = mantissa << (exponent - 15)
        b = target // a
        if b - loading < 0 or b - loading >= (1 << 22):
            continue
        cov = pairs.Covariance()
        cov.pk = a - loading
        cov.pm = b - loading
        if cov.pk < 0:
            continue
        cov.c = (rng.randint(-64, 64), rng.randint(-64, 64))
        for name in CROSS[1:]:
            setattr(cov, name, (rng.randint(-(1 << 20), (1 << 20) - 1),
                                rng.randint(-(1 << 20), (1 << 20) - 1)))
        determinant = a * b - (cov.c[0] ** 2 + cov.c[1] ** 2)
        if determinant <= (a + b) << 7:
            continue
        found = determinant.bit_length() - 1
        mq = determinant >> (found - 15)
        if (mq >> 8) - 128 == index:
            return cov


def rank_one_covariance(rng):
    """C**2 equal to Pk Pm, as after a first block with a coherent reference."""
    cov = pairs.Covariance()
    p = rng.randint(0, 1 << 10)
    q = rng.randint(0, 1 << 10)
    cov.pk = p * p
    cov.pm = q * q
    cov.c = (p * q, 0) if rng.random() < 0.5 else (0, -p * q)
    for name in CROSS[1:]:
        setattr(cov, name, (rng.randint(-(1 << 20), (1 << 20) - 1),
                            rng.randint(-(1 << 20), (1 << 20) - 1)))
    return cov


def floor_neighbour_covariance(rng, high, loading):
    """C = 0 with a determinant a little above the floor of shift 5, or with
    powers so large that the floor exceeds the determinant of a low slot."""
    cov = pairs.Covariance()
    if high:
        cov.pk = rng.randint(1 << 21, (1 << 22) - 1)
        cov.pm = rng.randint(1 << 21, (1 << 22) - 1)
    else:
        cov.pk = rng.randint(100, 400) - loading
        cov.pm = rng.randint(100, 400) - loading
    for name in CROSS[1:]:
        setattr(cov, name, (rng.randint(-(1 << 16), 1 << 16), rng.randint(-(1 << 16), 1 << 16)))
    return cov


def tie_covariance(rng, loading):
    """C = 0 and S2, S3 powers of two, so that W2k and W1m are exact ties."""
    while True:
        a = 1 << rng.randint(10, 20)
        b = rng.randrange(129, 256, 2) << rng.randint(0, 9)
        determinant = a * b
        value, exponent = solver.reciprocal(determinant)
        shift = exponent + 4
        power_of_two = shift - 1 - (a.bit_length() - 1)
        if value % 2 == 0 or not 0 <= power_of_two <= 19 or determinant <= (a + b) << 7:
            continue
        cov = pairs.Covariance()
        cov.pk = a - loading
        cov.pm = b - loading
        cov.s1 = (rng.randint(-4096, 4096), rng.randint(-4096, 4096))
        cov.s2 = (rng.choice((-1, 1)) << power_of_two, rng.choice((-1, 1)) << power_of_two)
        cov.s3 = (rng.choice((-1, 1)) << power_of_two, rng.choice((-1, 1)) << power_of_two)
        cov.s4 = (rng.randint(-4096, 4096), rng.randint(-4096, 4096))
        return cov


def edge_covariance(rng, loading):
    """C = 0 and S2 chosen so that W2k rounds to exactly 32768 before saturation."""
    while True:
        a = 1 << rng.randint(12, 20)
        b = rng.randrange(129, 256, 2) << rng.randint(0, 9)
        value, exponent = solver.reciprocal(a * b)
        shift = exponent + 4
        s2 = -(-(65535 << (shift - 1)) // (value * a))
        for candidate in (s2 - 1, s2, s2 + 1):
            if candidate < (1 << 20) and rnd(a * candidate * value, shift) == 32768:
                cov = pairs.Covariance()
                cov.pk = a - loading
                cov.pm = b - loading
                cov.s2 = (candidate, rng.randint(-4096, 4096))
                cov.s3 = (rng.randint(-4096, 4096), candidate)
                return cov


def coarse_weights(rng):
    values = [64 * rng.randint(-512, 511) for _ in range(8)]
    return pairs.Weights(*[(values[2 * n], values[2 * n + 1]) for n in range(4)])


def random_weights(rng, shape):
    values = [(-32768 if shape == "extreme" and rng.random() < 0.5 else
               (32767 if shape == "extreme" else rng.randint(-32768, 32767))) for _ in range(8)]
    return pairs.Weights(*[(values[2 * n], values[2 * n + 1]) for n in range(4)])


# ==============================================================================
# Scenarios
# ==============================================================================

SHAPES = (("full", "full"), ("gauss", "gauss"), ("small", "full"), ("mixed", "small"),
          ("extreme", "extreme"), ("zero", "full"), ("real", "gauss"), ("full", "zero"))


def blocks(path, coverage, rng, count):
    """Blocks from a clear table with the solver batches between them."""
    scenario = Scenario(path, coverage)
    scenario.clear()
    for block in range(count):
        shape = SHAPES[block % len(SHAPES)] if block < len(SHAPES) else rng.choice(SHAPES)
        y_spectrum, x_spectrum = make_spectrum(rng, shape)
        scenario.bins(y_spectrum, x_spectrum, rng.randint(0, 7))
        loading = rng.choice((0, 1, 16, rng.randint(0, (1 << 20) - 1), (1 << 20) - 1))
        scenario.solve(loading, rng.randint(0, 7), rng.random() < 0.3)
    scenario.clear()
    return scenario


def preloaded(path, coverage, rng, count):
    """Random full-range table words, then per-bin phases and batches."""
    scenario = Scenario(path, coverage)
    scenario.clear()
    for round_index in range(count):
        weight_shape = "extreme" if round_index % 3 == 2 else "full"
        for slot in range(SLOTS):
            scenario.preload(slot, random_covariance(rng, round_index % 2 == 0),
                             random_weights(rng, weight_shape))
        shape = SHAPES[(round_index * 3) % len(SHAPES)]
        y_spectrum, x_spectrum = make_spectrum(rng, shape)
        scenario.bins(y_spectrum, x_spectrum, rng.randint(0, 7))
        scenario.solve(rng.choice((0, 16, rng.randint(0, (1 << 20) - 1))), rng.randint(0, 7),
                       round_index % 2 == 1)
        for slot in range(SLOTS):
            scenario.preload(slot, random_covariance(rng, round_index % 2 == 1),
                             scenario.weights[slot])
        scenario.solve(rng.choice((0, 5, 1 << 19)), rng.randint(0, 7), False)
    return scenario


def special(path, coverage, rng):
    """Every seed entry, floor cases, saturated weights and the clear."""
    scenario = Scenario(path, coverage)
    scenario.clear()

    # every seed entry, twice, on two full batches
    loading = 16
    for slot in range(SLOTS):
        scenario.preload(slot, seed_covariance(rng, slot % 128, loading), pairs.Weights())
    scenario.solve(loading, 7, False)
    scenario.solve(loading, 7, False)

    # rank one, silent bins and zero loading
    for slot in range(SLOTS):
        kind = slot % 4
        if kind == 0:
            cov = rank_one_covariance(rng)
        elif kind == 1:
            cov = pairs.Covariance()
        elif kind == 2:
            cov = random_covariance(rng, False)
            cov.pk = 0
        else:
            cov = random_covariance(rng, False)
        scenario.preload(slot, cov, pairs.Weights())
    for floor_shift in (0, 1, 7):
        scenario.solve(0, floor_shift, True)
    scenario.solve(16, 5, False)

    # tiny determinants: large numerators saturate the weights
    for slot in range(SLOTS):
        cov = pairs.Covariance()
        cov.pk = rng.randint(0, 3)
        cov.pm = rng.randint(0, 3)
        for name in CROSS[1:]:
            setattr(cov, name, (rng.choice((-(1 << 20), (1 << 20) - 1, rng.randint(-99, 99))),
                                rng.choice((-(1 << 20), (1 << 20) - 1, rng.randint(-99, 99)))))
        scenario.preload(slot, cov, pairs.Weights())
    scenario.solve(1, 1, False)
    scenario.solve(0, 1, False)

    # small determinants above their own floor next to slots with a high floor
    for slot in range(SLOTS):
        scenario.preload(slot, floor_neighbour_covariance(rng, slot % 2 == 1, 16), pairs.Weights())
    scenario.solve(16, 5, False)
    scenario.solve(16, 5, False)

    # exact ties in the weight rounding
    for slot in range(SLOTS):
        maker = tie_covariance if slot % 2 else edge_covariance
        scenario.preload(slot, maker(rng, 16), pairs.Weights())
    scenario.solve(16, 7, False)
    scenario.solve(16, 1, False)

    # products on a coarse grid make ties in every rounding of the per-bin phase
    for slot in range(SLOTS):
        scenario.preload(slot, random_covariance(rng, False), coarse_weights(rng))
    for forget in (1, 2, 7):
        y_spectrum, x_spectrum = make_spectrum(rng, ("coarse", "full"))
        scenario.bins(y_spectrum, x_spectrum, forget)

    # the first block after a clear, with X = 0 and with a real-valued X
    scenario.clear()
    for shape in (("zero", "full"), ("real", "gauss"), ("extreme", "extreme")):
        y_spectrum, x_spectrum = make_spectrum(rng, shape)
        scenario.bins(y_spectrum, x_spectrum, 0)
        scenario.solve(16, 5, False)
        scenario.solve(0, 0, False)

    # small weights against full-scale Y reach exactly 32768 before saturation
    for slot in range(SLOTS):
        scenario.preload(slot, random_covariance(rng, False),
                         pairs.Weights(*[(rng.randint(-2, 2), rng.randint(-2, 2)) for _ in range(4)]))
    y_spectrum, x_spectrum = make_spectrum(rng, ("extreme", "extreme"))
    scenario.bins(y_spectrum, x_spectrum, 3)

    # slot 0 keeps its cross terms decaying, never fed
    cov = random_covariance(rng, True)
    scenario.preload(0, cov, random_weights(rng, "full"))
    for forget in (0, 1, 7):
        y_spectrum, x_spectrum = make_spectrum(rng, ("full", "full"))
        scenario.bins(y_spectrum, x_spectrum, forget)
    scenario.clear()
    return scenario


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=12)
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    rng = random.Random(arguments.seed)
    coverage = Coverage()
    for name, build in (("blocks", lambda path: blocks(path, coverage, rng, arguments.blocks)),
                        ("preloaded", lambda path: preloaded(path, coverage, rng, 4)),
                        ("special", lambda path: special(path, coverage, rng))):
        build(os.path.join(arguments.directory, name + ".txt")).close()
    print(f"{coverage.solved} slots solved, {coverage.floored} floored, "
          f"{len(coverage.seeds)} seed entries")
    print("ties and edges: " + ", ".join(f"{kind} {count}" for kind, count in coverage.counts.items()))
    missing = sorted(set(range(len(SEED))) - coverage.seeds)
    if missing:
        print(f"seed entries never used: {missing}")
        sys.exit(1)
    if 0 in coverage.counts.values():
        print("a rounding case is not covered")
        sys.exit(1)


if __name__ == "__main__":
    main()
