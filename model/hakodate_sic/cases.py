# ------------------------------------------------------------------------------
# cases.py  Generates the testbench case files from the model
# ------------------------------------------------------------------------------

import math
import os
import random
import sys

from . import registers as reg
from .arith import to_unsigned
from .core import (APB_SPACING, CHAIN_STEP, FLAG_CHAIN, FLAG_EDGE, G_MIN,
                   OP_APB_RESET_HIGH, OP_APB_RESET_LOW, OP_END, OP_READ, OP_RESET_HIGH,
                   OP_RESET_LOW, OP_SCAN_HIGH, OP_SCAN_LOW, OP_WRITE, READY_DELAY, Event,
                   Model, Sample, latency, sample_gap)
from .signals import FullScale, Leakage, Nyquist, SilentReference, Tone

COMMAND = "python3 -m hakodate_sic.cases ../tests/cases (run from model/)"
FIRST_SAMPLE = 1000
SETUP = 500
ALL = 0xFFFFFFFF
STICKY = reg.STATUS_GAP_SHORT | reg.STATUS_BURST_EARLY

# Settings with headroom for leakage at 2**11 to 2**13 and a fine covariance scale
TRACKING = reg.make_settings(forget_shift=3, forward_mask=0x01F, inverse_mask=0x00F)


def cadence(k, rate_half):
    return k * 100000 // (3072 if rate_half else 6144)


def default_leakage(rng, ref_rms=4096.0, noise_rms=4.0, real_ref=False):
    return Leakage(rng, ref_rms,
                   direct=(0.55 - 0.20j, 0.18 + 0.07j, -0.06 + 0.02j),
                   image=(0.04 + 0.03j, -0.015j),
                   noise_rms=noise_rms, real_ref=real_ref)


class Run:
    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.rng = random.Random(seed)
        self.samples = []
        self.events = []
        self.model = None
        self.outputs = None

    # ==========================================================================
    # Stimulus
    # ==========================================================================

    def sample(self, cycle, source):
        rx, ref = source()
        self.samples.append(Sample(cycle, rx, ref))
        return cycle

    def burst(self, start, count, source, rate_half=0):
        cycles = [start + cadence(k, rate_half) for k in range(count)]
        for cycle in cycles:
            self.sample(cycle, source)
        return cycles

    def write(self, cycle, addr, data, flags=0):
        self.events.append(Event(cycle, OP_WRITE, flags=flags, addr=addr, data=data & ALL))
        return cycle + 100

    def read(self, cycle, addr, mask=ALL, flags=0):
        self.events.append(Event(cycle, OP_READ, flags=flags, addr=addr, mask=mask))
        return cycle + 100

    def chain(self, cycle, accesses):
        # back-to-back transfers queued in one cycle, apb_psel held high between them
        for index, (op, addr, data) in enumerate(accesses):
            flags = FLAG_CHAIN if index else 0
            if op == OP_WRITE:
                self.write(cycle, addr, data, flags)
            else:
                self.read(cycle, addr, flags=flags)
        return cycle + APB_SPACING + CHAIN_STEP * (len(accesses) - 1)

    def configure(self, cycle, settings, apply=True):
        cycle = self.write(cycle, reg.CONFIG, settings.config)
        cycle = self.write(cycle, reg.SCALE, settings.scale)
        cycle = self.write(cycle, reg.LOADING, settings.loading_word)
        if apply:
            cycle = self.write(cycle, reg.APPLY, 1)
        return cycle

    def op(self, cycle, op):
        self.events.append(Event(cycle, op))

    def end(self, cycle):
        self.op(cycle, OP_END)

    def model_outputs(self):
        model = Model()
        events = sorted(self.events + [Event(1 << 30, OP_END)], key=lambda e: e.cycle)
        outputs, _ = model.run(sorted(self.samples, key=lambda s: s.cycle), events)
        return outputs

    def last_output_cycle(self):
        outputs = self.model_outputs()
        return outputs[-1][0] if outputs else 0

    # ==========================================================================
    # Model and files
    # ==========================================================================

    def build(self):
        self.samples.sort(key=lambda s: s.cycle)
        cycles = [s.cycle for s in self.samples]
        if len(set(cycles)) != len(cycles):
            raise ValueError(f"{self.name}: two samples in one cycle")
        self.events.sort(key=lambda e: e.cycle)
        self.model = Model()
        self.outputs, self.events = self.model.run(self.samples, self.events)
        return self

    def write_files(self, directory):
        folder = os.path.join(directory, self.name)
        os.makedirs(folder, exist_ok=True)

        def u16(value):
            return to_unsigned(value, 16)

        with open(os.path.join(folder, "samples.hex"), "w") as handle:
            for s in self.samples:
                handle.write(f"{s.cycle:08x}{u16(s.rx[0]):04x}{u16(s.rx[1]):04x}"
                             f"{u16(s.ref[0]):04x}{u16(s.ref[1]):04x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            for cycle, value in self.outputs:
                handle.write(f"{cycle:08x}{u16(value[0]):04x}{u16(value[1]):04x}\n")
        with open(os.path.join(folder, "source.hex"), "w") as handle:
            for cycle, _ in self.outputs:
                handle.write(f"{self.model.sources[cycle]:08x}\n")
        with open(os.path.join(folder, "events.hex"), "w") as handle:
            for e in self.events:
                handle.write(f"{e.cycle:08x}{e.op:02x}{e.flags:02x}{e.addr & 0xFFFF:04x}"
                             f"{e.data & ALL:08x}{e.mask & ALL:08x}\n")
        with open(os.path.join(folder, "count.hex"), "w") as handle:
            for count in (len(self.samples), len(self.outputs), len(self.events), len(self.outputs)):
                handle.write(f"{count:08x}\n")
        with open(os.path.join(folder, "info.txt"), "w") as handle:
            handle.write(self.info())

    def info(self):
        counts = self.model.counts
        lines = [
            f"Case {self.name}, generated by {COMMAND}, seed {self.seed}.",
            "",
            self.summary,
            "",
            f"cycles            {self.events[-1].cycle + 1}",
            f"samples           {len(self.samples)}",
            f"expected outputs  {len(self.outputs)}",
            f"events            {len(self.events)}",
        ]
        for key in ("accepted", "ignored", "gap_short", "burst_early", "bursts",
                    "blocks", "padded_blocks", "table_clears", "dropped_outputs"):
            lines.append(f"{key:<18}{counts[key]}")
        residual = self.residual_db()
        if residual is not None:
            lines.append(f"residual_db       {residual:.1f}")
        return "\n".join(lines) + "\n"

    def residual_db(self, blocks=4):
        # Output power against received power over the last few full blocks
        if len(self.outputs) < 384 * (blocks + 2):
            return None
        by_cycle = {}
        for s in self.samples:
            by_cycle[s.cycle] = s
        received = cleaned = 0
        count = 384 * blocks
        for cycle, value in self.outputs[-count:]:
            rate = self.model.block_log[-1][2].rate_half
            source = by_cycle.get(cycle - latency(rate))
            if source is None:
                return None
            received += source.rx[0] ** 2 + source.rx[1] ** 2
            cleaned += value[0] ** 2 + value[1] ** 2
        return 10.0 * math.log10(max(cleaned, 1) / max(received, 1))


def trigger_cycles(cycles, rate_half):
    triggers = cycles[383::384]
    if len(cycles) % 384:
        triggers.append(cycles[-1] + sample_gap(rate_half) + 2)
    return triggers


# ==============================================================================
# Cases
# ==============================================================================

def case_workload():
    run = Run("workload", 101, "Sustained full rate: 16 blocks of widely-linear leakage "
              "at the exact 61.44 MS/s cadence, with tracking settings.")
    run.configure(SETUP, TRACKING)
    cycles = run.burst(FIRST_SAMPLE, 16 * 384, default_leakage(run.rng))
    triggers = trigger_cycles(cycles, 0)
    run.read(triggers[3] + 3000, reg.STATUS, reg.STATUS_CORE_READY | STICKY)
    run.read(triggers[7] + 3000, reg.BLOCKS)
    run.end(cycles[-1] + latency(0) + 50)
    return run


def case_half_rate():
    run = Run("half_rate", 102, "Six blocks at 30.72 MS/s after a rate change in idle, "
              "then idle.")
    run.configure(SETUP, reg.make_settings(rate_half=1, forget_shift=3, forward_mask=0x01F,
                                         inverse_mask=0x00F))
    cycles = run.burst(FIRST_SAMPLE, 6 * 384, default_leakage(run.rng), rate_half=1)
    triggers = trigger_cycles(cycles, 1)
    run.read(triggers[2] + 4000, reg.BLOCKS)
    run.end(cycles[-1] + latency(1) + 2000)
    return run


def case_idle():
    run = Run("idle", 103, "Two full-rate blocks, then more than 40,000 cycles without "
              "a sample, for idle power.")
    run.configure(SETUP, TRACKING)
    cycles = run.burst(FIRST_SAMPLE, 2 * 384, default_leakage(run.rng))
    last_output = cycles[-1] + latency(0)
    cycle = cycles[-1] + 22000
    cycle = run.read(cycle, reg.SOLVER)
    cycle = run.read(cycle, reg.BLOCKS)
    run.read(cycle, reg.STATUS, ALL)
    run.end(last_output + 40000)
    return run


def _reset_point(cycles, target, rate_half):
    # No sample just after rst_n falls and no output next to it
    outputs = [c + latency(rate_half) for c in cycles]
    for r in range(target, target + 1000):
        if any(r < c <= r + 8 for c in cycles):
            continue
        if any(r - 1 <= c <= r + 12 for c in outputs):
            continue
        return r
    raise ValueError("no reset point")


def case_core_reset():
    run = Run("core_reset", 104, "Core reset alone in mid-burst after about three blocks, "
              "with a refused apply during the reset, an ignored sample and an APB read "
              "in the first cycle after it, and a new burst on the reloaded settings.")
    applied = reg.make_settings(forget_shift=3, forward_mask=0x01F, inverse_mask=0x00F,
                                loading=40)
    written = reg.make_settings(forget_shift=6, forward_mask=0x1FF, inverse_mask=0x000,
                                loading=3000, batch_half=1)
    run.configure(SETUP, applied)
    source = default_leakage(run.rng)

    planned = [FIRST_SAMPLE + cadence(k, 0) for k in range(1300)]
    reset = _reset_point(planned, planned[-1] - 40, 0)
    kept = [c for c in planned if c < reset]
    for cycle in kept:
        run.sample(cycle, source)
    run.sample(kept[100] + 5, source)

    triggers = trigger_cycles(kept, 0)
    cycle = run.read(triggers[1] + 3000, reg.STATUS, reg.STATUS_CORE_READY | STICKY)
    cycle = run.configure(triggers[2] + 1000, written, apply=False)

    run.op(reset, OP_RESET_LOW)
    during = reset + 60
    while during < reset + 380:
        run.sample(during, source)
        during += 17
    run.write(reset + 200, reg.APPLY, 1)
    release = reset + 400
    run.op(release, OP_RESET_HIGH)
    run.read(release, reg.CONFIG)
    run.sample(release + 1, source)

    start = release + 700
    cycles = run.burst(start, 2 * 384 + 232, source)
    triggers = trigger_cycles(cycles, 0)
    cycle = run.read(start + 2000, reg.STATUS, reg.STATUS_CORE_READY | STICKY)
    cycle = run.read(triggers[1] + 3000, reg.BLOCKS)
    cycle = run.read(triggers[-1] + 21000, reg.SOLVER)
    cycle = run.read(cycle, reg.BLOCKS)
    run.end(max(cycle, cycles[-1] + latency(0)) + 50)
    return run


def case_apb_reset():
    run = Run("apb_reset", 105, "APB reset alone in mid-burst: the core keeps its applied "
              "settings and the output is unchanged, while the registers read back their "
              "defaults, starting in the first cycle after presetn rises.")
    applied = reg.make_settings(forget_shift=2, floor_shift=4, forward_mask=0x01F,
                                inverse_mask=0x00F, loading=24)
    run.configure(SETUP, applied)
    source = default_leakage(run.rng)
    cycles = run.burst(FIRST_SAMPLE, 5 * 384, source)
    run.sample(cycles[50] + 7, source)
    triggers = trigger_cycles(cycles, 0)

    cycle = run.read(triggers[0] + 3000, reg.STATUS, reg.STATUS_CORE_READY | STICKY)
    low = triggers[2] + 1500
    run.op(low, OP_APB_RESET_LOW)
    high = low + 200
    run.op(high, OP_APB_RESET_HIGH)
    cycle = run.read(high, reg.CONFIG)
    cycle = run.read(cycle, reg.SCALE)
    cycle = run.read(cycle, reg.LOADING)
    cycle = run.read(cycle, reg.ID)
    cycle = run.read(cycle, reg.STATUS, ALL)
    cycle = run.read(triggers[3] + 3000, reg.BLOCKS)
    run.end(cycles[-1] + latency(0) + 50)
    return run


def case_settings():
    run = Run("settings", 106, "Scale masks and forgetting shift changed in mid-burst, "
              "loading, floor and batch size changed in mid-batch, then a half-rate burst "
              "and a full-rate burst, each clearing the tables.")
    run.configure(SETUP, TRACKING)
    source = default_leakage(run.rng)

    cycles = run.burst(FIRST_SAMPLE, 5 * 384 + 100, source)
    triggers = trigger_cycles(cycles, 0)
    run.configure(triggers[0] + 1000,
                  reg.make_settings(forget_shift=2, forward_mask=0x00F, inverse_mask=0x01F))
    run.configure(triggers[1] + 3300,
                  reg.make_settings(forget_shift=2, floor_shift=3, batch_half=1,
                                    forward_mask=0x00F, inverse_mask=0x01F, loading=200))
    run.configure(triggers[3] + 3300,
                  reg.make_settings(forget_shift=5, floor_shift=0, batch_half=0,
                                    forward_mask=0x03F, inverse_mask=0x007, loading=1))
    run.read(triggers[4] + 3000, reg.BLOCKS)

    half = reg.make_settings(rate_half=1, forget_shift=3, forward_mask=0x01F,
                             inverse_mask=0x00F, batch_half=1)
    run.configure(cycles[-1] + 2000, half)
    start = cycles[-1] + G_MIN + 300
    cycles = run.burst(start, 2 * 384 + 50, source, rate_half=1)

    run.configure(cycles[-1] + 2000, TRACKING)
    start = cycles[-1] + G_MIN
    cycles = run.burst(start, 2 * 384 + 192, source)
    triggers = trigger_cycles(cycles, 0)
    cycle = run.read(triggers[-1] + 21000, reg.SOLVER)
    cycle = run.read(cycle, reg.BLOCKS)
    run.end(max(cycle, cycles[-1] + latency(0)) + 50)
    return run


def case_rate_mid_burst():
    run = Run("rate_mid_burst", 111, "Rate applied in mid-burst: rate_half = 1 during a "
              "full-rate burst, which stays at full rate, then a half-rate burst after "
              "G_min with rate_half = 0 applied during it, which stays at half rate, and a "
              "full-rate burst after G_min.")
    run.configure(SETUP, TRACKING)
    source = default_leakage(run.rng)
    half = reg.make_settings(rate_half=1, forget_shift=3, forward_mask=0x01F,
                             inverse_mask=0x00F)

    # full rate, half rate applied after the first trigger
    cycles = run.burst(FIRST_SAMPLE, 2 * 384 + 64, source)
    triggers = trigger_cycles(cycles, 0)
    cycle = run.write(triggers[0] + 1000, reg.CONFIG, half.config)
    cycle = run.write(cycle, reg.APPLY, 1)
    run.read(cycle, reg.CONFIG)
    run.read(triggers[1] + 1000, reg.STATUS, reg.STATUS_CORE_READY | STICKY)

    # half rate, full rate applied after the first trigger
    cycles = run.burst(cycles[-1] + G_MIN, 2 * 384 + 64, source, rate_half=1)
    triggers = trigger_cycles(cycles, 1)
    cycle = run.write(triggers[0] + 1000, reg.CONFIG, TRACKING.config)
    cycle = run.write(cycle, reg.APPLY, 1)
    run.read(cycle, reg.CONFIG)
    run.read(triggers[1] + 1000, reg.STATUS, reg.STATUS_CORE_READY | STICKY)

    # full rate again
    cycles = run.burst(cycles[-1] + G_MIN, 384 + 64, source)
    triggers = trigger_cycles(cycles, 0)
    cycle = run.read(triggers[-1] + 1000, reg.STATUS, reg.STATUS_CORE_READY | STICKY)
    run.read(cycle, reg.BLOCKS)
    run.end(cycles[-1] + latency(0) + 50)
    return run


def case_long_burst():
    run = Run("long_burst", 107, "One burst of 30,720 + 100 samples: 80 full blocks "
              "and a padded block of 100.")
    run.configure(SETUP, reg.make_settings(forward_mask=0x03F, inverse_mask=0x007))
    cycles = run.burst(FIRST_SAMPLE, 30720 + 100, default_leakage(run.rng, ref_rms=2800.0))
    triggers = trigger_cycles(cycles, 0)
    run.read(triggers[40] + 3000, reg.BLOCKS)
    run.read(triggers[40] + 3100, reg.STATUS, reg.STATUS_CORE_READY | STICKY)
    run.end(cycles[-1] + latency(0) + 50)
    return run


def case_random_bursts():
    run = Run("random_bursts", 108, "Full-rate bursts of random length and spacing, with "
              "discarded samples (gap_short and burst_early), a broken cadence that "
              "restarts a burst, and the sticky bits read and cleared.")
    rng = run.rng
    run.configure(SETUP, reg.make_settings(forget_shift=2, forward_mask=0x03F,
                                         inverse_mask=0x007))
    source = default_leakage(rng, ref_rms=2048.0 * 2 ** rng.random())
    lengths = [1, 383, 384, 385, rng.randint(20, 300), rng.randint(400, 900),
               rng.randint(20, 300)]
    start = FIRST_SAMPLE
    clear_at = []

    for index, length in enumerate(lengths):
        cycles = run.burst(start, length, source)
        if length > 40:
            for offset in (15, rng.randint(1, 14)):
                k = rng.randint(1, length - 2)
                run.sample(cycles[k] + offset, source)
        last = cycles[-1]
        early = [last + 18, last + rng.randint(19, G_MIN - 2), last + G_MIN - 1]
        if index == 2:
            for cycle in early:
                run.sample(cycle, source)
        if index == 4:
            run.sample(last + rng.randint(100, 2000), source)
        gap = G_MIN if index == 2 else G_MIN + rng.randint(0, 800)
        clear_at.append(last + 2500 if index != 2 else None)
        start = last + gap

    # broken cadence, restarted by the first sample that is G_min after the break
    planned = [start + cadence(k, 0) for k in range(900)]
    broken = 200
    delayed = planned[broken] + 3
    for cycle in planned[:broken] + [delayed] + planned[broken + 1:]:
        run.sample(cycle, source)
    final = planned[-1]

    run.read(clear_at[0], reg.STATUS, STICKY)
    run.read(clear_at[0] + 100, reg.STATUS, ALL)
    run.write(clear_at[3], reg.STATUS, STICKY)
    run.read(clear_at[3] + 100, reg.STATUS, STICKY)
    run.read(clear_at[4], reg.STATUS, STICKY)
    run.write(clear_at[4] + 100, reg.STATUS, reg.STATUS_BURST_EARLY)
    run.read(clear_at[4] + 200, reg.STATUS, STICKY)
    run.write(clear_at[5], reg.STATUS, reg.STATUS_GAP_SHORT)
    run.read(clear_at[5] + 100, reg.STATUS, STICKY)
    run.read(clear_at[5] + 200, reg.BLOCKS)
    run.read(final + 3000, reg.STATUS, STICKY)
    run.end(final + latency(0) + 50)
    return run


def case_numeric():
    run = Run("numeric", 109, "Numeric corners: full-scale inputs with no forward halving, "
              "inverse overflow, saturated covariance and weights, a silent reference "
              "with loading 0, and a real-valued reference.")
    rng = run.rng
    steps = [
        (reg.make_settings(forward_mask=0x000, inverse_mask=0x1FF), FullScale(rng), 420),
        (reg.make_settings(forward_mask=0x1FF, inverse_mask=0x000, forget_shift=0),
         Tone(37, 37, 32767.0, 32767.0), 400),
        (reg.make_settings(forward_mask=0x01F, inverse_mask=0x00F, forget_shift=1,
                           floor_shift=0, loading=0),
         SilentReference(rng, 3000.0), 400),
        (reg.make_settings(forward_mask=0x01F, inverse_mask=0x00F, forget_shift=1,
                           loading=0),
         default_leakage(rng, real_ref=True), 500),
        (reg.make_settings(forward_mask=0x007, inverse_mask=0x03F, forget_shift=1,
                           loading=0, floor_shift=3),
         Leakage(rng, 400.0, direct=(11.0 - 6.0j,), image=(2.0j,), noise_rms=50.0), 800),
        (reg.make_settings(forward_mask=0x007, inverse_mask=0x03F, forget_shift=1,
                           loading=0, floor_shift=3),
         Leakage(rng, 400.0, direct=(-11.0 + 6.0j,), image=(-2.0j,), noise_rms=50.0), 400),
    ]
    cycle = SETUP
    start = FIRST_SAMPLE
    for settings, source, count in steps:
        run.configure(cycle, settings)
        cycles = run.burst(start, count, source)
        cycle = cycles[-1] + 1000
        start = cycles[-1] + G_MIN + 800
    run.end(cycles[-1] + latency(0) + 50)
    return run


def case_registers():
    run = Run("registers", 110, "APB register access: reset values, every RW field, "
              "reserved bits, writes to read-only registers, unmapped offsets and "
              "APPLY reads.")
    cycle = 100
    for addr in (reg.ID, reg.CONFIG, reg.SCALE, reg.LOADING, reg.APPLY, reg.BLOCKS,
                 reg.SOLVER):
        cycle = run.read(cycle, addr)
    cycle = run.read(cycle, reg.BLOCK_MAX, 0)
    cycle = run.read(cycle, reg.STATUS, reg.STATUS_APPLY_BUSY | STICKY)
    cycle = max(cycle, 1100)
    cycle = run.read(cycle, reg.STATUS)

    patterns = (ALL, 0x00000000, 0xAAAAAAAA, 0x55555555, 0x12345678)
    for addr in (reg.CONFIG, reg.SCALE, reg.LOADING):
        for pattern in patterns:
            cycle = run.write(cycle, addr, pattern)
            cycle = run.read(cycle, addr)

    for addr in (reg.ID, reg.BLOCKS, reg.BLOCK_MAX, reg.SOLVER):
        cycle = run.write(cycle, addr, ALL)
    for addr in (reg.ID, reg.BLOCKS, reg.SOLVER):
        cycle = run.read(cycle, addr)
    cycle = run.write(cycle, reg.STATUS, 0x3)
    cycle = run.read(cycle, reg.STATUS)
    cycle = run.write(cycle, reg.APPLY, 0xFFFFFFFE)
    cycle = run.read(cycle, reg.APPLY)

    cycle = run.write(cycle, reg.CONFIG, 0x0000_0251)
    for addr in (0x024, 0x804, 0xFFC, 0x006, 0x013, 0x100):
        cycle = run.write(cycle, addr, ALL)
        cycle = run.read(cycle, addr)
    cycle = run.read(cycle, reg.CONFIG)

    cycle = run.write(cycle, reg.APPLY, 1)
    cycle = run.read(cycle + 1000, reg.STATUS)
    cycle = run.configure(cycle, reg.DEFAULTS)
    cycle = run.read(cycle + 1000, reg.STATUS)
    run.end(cycle + 100)
    return run


# ==============================================================================
# Sequences
# ==============================================================================

FULL_SWEEP = list(range(-16, -3))
HALF_SWEEP = list(range(-14, 3))
WRAP_GAP = (1 << 17) + 16
RESET_OFFSETS = (1000, 4200, 7500, 11300)
RELEASE_OFFSETS = (-120, -90, -40, -15, 0, 10, 20)
FALL_OFFSETS = (2, 20)
ISSUE_LEAD = 10

LATE_GAP = 20
NYQUIST_LEVEL = 4096
LATE_LOADING = 0x000FFFFF
REGISTER_CHAIN = ((OP_WRITE, reg.CONFIG, 0x00001640), (OP_READ, reg.CONFIG, 0),
                  (OP_WRITE, reg.SCALE, 0x0003007F), (OP_READ, reg.SCALE, 0),
                  (OP_READ, reg.ID, 0), (OP_WRITE, reg.LOADING, 0x00004567),
                  (OP_READ, reg.LOADING, 0))

HALF = reg.make_settings(rate_half=1, forget_shift=3, forward_mask=0x01F, inverse_mask=0x00F)
WIDE = reg.make_settings(forget_shift=3, forward_mask=0x03F, inverse_mask=0x007)
UNSCALED = reg.make_settings(forget_shift=0, floor_shift=1, forward_mask=0x000,
                             inverse_mask=0x1FF)
OTHER = reg.make_settings(forget_shift=5, floor_shift=2, batch_half=1, forward_mask=0x00F,
                          inverse_mask=0x01F, loading=100)
SHIFTED = reg.make_settings(forget_shift=6, floor_shift=2, batch_half=1, forward_mask=0x0F8,
                            inverse_mask=0x1F0, loading=300)


def _quiet_reset(run, target):
    # first cycle from target with no sample after it and no output next to it
    cycles = [s.cycle for s in run.samples]
    outputs = [c for c, _ in run.model_outputs()]
    for r in range(target, target + 2000):
        if any(r < c <= r + 8 for c in cycles):
            continue
        if any(r - 1 <= c <= r + 12 for c in outputs):
            continue
        return r
    raise ValueError("no reset point")


def _queued_bursts(run, source, cycle):
    # three half-rate bursts pending at once, then two full-rate bursts behind them
    run.configure(cycle, HALF)
    start = cycle + 1000
    last = None
    for count in (5, 3, 7):
        cycles = run.burst(start, count, source, rate_half=1)
        last = cycles[-1]
        start = last + G_MIN
    run.configure(last + 200, TRACKING)
    for count in (4, 2):
        cycles = run.burst(start, count, source)
        start = cycles[-1] + G_MIN
    return cycles[-1]


def _bursts_around_outputs(run, source, last):
    # each one-sample burst arrives around the output of an earlier one
    start = last + G_MIN
    run.sample(start, source)
    for offset in FULL_SWEEP:
        start += latency(0) + offset
        run.sample(start, source)

    run.configure(start + 200, HALF)
    before = start + G_MIN
    run.sample(before, source)
    after = before + latency(1) // 2
    run.sample(after, source)
    for offset in HALF_SWEEP:
        before, after = after, before + latency(1) + offset
        run.sample(after, source)
    return after


def _queued_block(run, source, last):
    # a padded block triggered while the full block before it is processed
    start = last + G_MIN
    cycles = run.burst(start, 384 + 1, source)

    start = cycles[-1] + G_MIN
    cycles = run.burst(start, 384 + 20, source)
    trigger = trigger_cycles(cycles, 0)[0]
    run.configure(trigger - 400, SHIFTED, apply=False)
    run.write(trigger + 20, reg.APPLY, 1)

    start = cycles[-1] + G_MIN
    cycles = run.burst(start, 384 + 40, source)
    trigger = trigger_cycles(cycles, 0)[0]
    run.configure(trigger - 900, OTHER, apply=False)
    run.write(trigger + 150, reg.APPLY, 1)

    start = cycles[-1] + G_MIN
    cycles = run.burst(start, 2 * 384 + 200, source)
    triggers = trigger_cycles(cycles, 0)
    run.configure(triggers[1] - 1500, TRACKING, apply=False)
    run.write(triggers[1] + 150, reg.APPLY, 1)
    return cycles[-1]


def _settings_kept(run, source, last):
    # new loading applied between a padded block's trigger and the end of the full
    # block before it, then an APB reset that the core must not see
    run.configure(last + 200, WIDE)
    first = run.burst(last + G_MIN, 384 + 2, source)
    trigger = trigger_cycles(first, 0)[0]
    run.write(trigger + 900, reg.LOADING, LATE_LOADING)
    run.write(trigger + 1000, reg.APPLY, 1)

    low = trigger + 2500
    run.op(low, OP_APB_RESET_LOW)
    run.op(low + 200, OP_APB_RESET_HIGH)

    # a write to CONFIG, then two reads of SCALE that must agree
    cycle = run.write(low + 300, reg.CONFIG, ALL)
    cycle = run.read(cycle, reg.SCALE)
    cycle = run.read(cycle, reg.SCALE)
    run.chain(cycle, REGISTER_CHAIN)

    second = run.burst(first[-1] + G_MIN, 384, source)
    run.read(first[-1] + latency(0) + 300, reg.BLOCK_MAX)
    return second[-1]


def _unscaled_nyquist(run, last):
    # both spectra of the mirror bin of slot 0 saturate, so its conjugate product clamps
    run.configure(last + 200, UNSCALED)
    cycles = run.burst(last + G_MIN, 3 * 384, Nyquist(NYQUIST_LEVEL))
    run.configure(cycles[-1] + 200, TRACKING)
    return cycles[-1]


def _discarded_samples(run, source, last):
    # a sample LATE_GAP after the last accepted one is early at full rate and short at half rate
    cycles = run.burst(last + G_MIN, 8, source)
    run.sample(cycles[-1] + LATE_GAP, source)
    cycle = run.read(cycles[-1] + 2000, reg.STATUS, STICKY)
    cycle = run.write(cycle, reg.STATUS, STICKY)
    run.configure(cycle, HALF)

    cycles = run.burst(cycles[-1] + G_MIN, 8, source, rate_half=1)
    run.sample(cycles[-1] + LATE_GAP, source)
    cycle = run.read(cycles[-1] + 2000, reg.STATUS, STICKY)
    cycle = run.write(cycle, reg.STATUS, STICKY)
    run.configure(cycle, TRACKING)
    return cycles[-1]


def _resets_in_block(run, source, last):
    # core resets while a block is processed long after its last sample
    start = last + G_MIN
    for offset in RESET_OFFSETS:
        cycles = run.burst(start, 384 + 40, source)
        trigger = trigger_cycles(cycles, 0)[0]
        reset = _quiet_reset(run, trigger + offset)
        run.op(reset, OP_RESET_LOW)
        release = reset + 100
        run.op(release, OP_RESET_HIGH)
        start = release + READY_DELAY + 100
        cycles = run.burst(start, 384, source)
        trigger = trigger_cycles(cycles, 0)[0]
        run.read(trigger + 400, reg.BLOCKS)
        start = cycles[-1] + G_MIN

    # core reset in idle, long enough for the status to follow
    reset = cycles[-1] + latency(0) + 3000
    run.op(reset, OP_RESET_LOW)
    run.write(reset + 300, reg.APPLY, 1)
    run.read(reset + 1100, reg.STATUS, reg.STATUS_CORE_READY)
    run.op(reset + 1400, OP_RESET_HIGH)

    # the core is not ready while it clears its RAMs, so this apply is refused
    run.write(reset + 1600, reg.APPLY, 1)
    run.read(reset + 2500, reg.BLOCKS)
    run.read(reset + 2600, reg.BLOCK_MAX)
    cycles = run.burst(reset + 2700, 2 * 384, source)
    run.read(cycles[-1] + latency(0) + 300, reg.BLOCK_MAX)
    return cycles[-1]


def _presetn_release(run, last):
    # accesses held over the release of presetn, then the shift mode
    cycle = last + latency(0) + 1000
    cycle = run.write(cycle, reg.CONFIG, OTHER.config)
    cycle = run.write(cycle, reg.SCALE, OTHER.scale)
    for offset in RELEASE_OFFSETS:
        rise = cycle + 300
        run.op(rise - 150, OP_APB_RESET_LOW)
        run.op(rise, OP_APB_RESET_HIGH)
        if offset == -40:
            run.write(rise + offset, reg.LOADING, OTHER.loading_word, flags=FLAG_EDGE)
        else:
            run.read(rise + offset, reg.CONFIG, flags=FLAG_EDGE)
        cycle = run.read(rise + 200, reg.LOADING)
        cycle = run.read(cycle, reg.ID)
        cycle = run.write(cycle, reg.CONFIG, OTHER.config)

    # reads under way when presetn falls
    for offset in FALL_OFFSETS:
        start = cycle + 200
        run.read(start, reg.CONFIG)
        run.op(start + offset, OP_APB_RESET_LOW)
        run.op(start + offset + 200, OP_APB_RESET_HIGH)
        cycle = run.read(start + offset + 400, reg.CONFIG)
        cycle = run.write(cycle, reg.CONFIG, OTHER.config)

    # presetn released in the shift mode and asserted again after it, rst_n low throughout
    cycle += 400
    run.op(cycle, OP_RESET_LOW)
    run.op(cycle + 100, OP_APB_RESET_LOW)
    run.op(cycle + 200, OP_SCAN_HIGH)
    run.op(cycle + 300, OP_APB_RESET_HIGH)
    run.op(cycle + 700, OP_SCAN_LOW)
    run.op(cycle + 800, OP_APB_RESET_LOW)
    run.op(cycle + 900, OP_APB_RESET_HIGH)
    release = cycle + 1000
    run.op(release, OP_RESET_HIGH)
    cycle = run.read(release + 1100, reg.CONFIG)
    cycle = run.read(cycle, reg.SCALE)
    cycle = run.read(cycle, reg.LOADING)
    cycle = run.read(cycle, reg.STATUS, ALL)
    return run.configure(cycle, TRACKING)


def _burst_at_last_issue(run, source, cycle):
    # second burst accepted as the last output of the first is issued, then a gap
    # that is 16 modulo every counter width up to 17 bits
    first = run.burst(cycle + 200, 400, source)
    second = run.burst(first[-1] + latency(0) - ISSUE_LEAD, 400, source)
    last = second[-1] + latency(0)
    cycle = run.read(last + 21000, reg.SOLVER)
    cycle = run.read(cycle, reg.BLOCKS)
    run.read(cycle, reg.STATUS, reg.STATUS_CORE_READY | STICKY)
    cycles = run.burst(second[-1] + WRAP_GAP, 384, source)
    return cycles[-1]


def case_sequences():
    run = Run("sequences", 112, "Sequences that the other cases never apply: bursts queued for "
              "the output side, one-sample bursts arriving around the output of an earlier "
              "burst, a padded block queued behind a full block with new settings, a loading "
              "applied after a padded block's trigger and settings kept over an APB reset, "
              "reads of SCALE after a write to CONFIG, back-to-back transfers, an unscaled "
              "Nyquist tone, late samples at both rates, core resets while a block is "
              "processed and in idle with an apply during the RAM clear, BLOCK_MAX before "
              "and after blocks, accesses held over the release of presetn and reads under "
              "way at its fall, presetn released in the shift mode, and a burst accepted as "
              "the last output of the burst before it is issued, followed by a gap of "
              "2**17 + 16 cycles.")
    source = default_leakage(run.rng)
    run.read(SETUP + 400, reg.BLOCK_MAX)
    last = _queued_bursts(run, source, SETUP)
    last = _bursts_around_outputs(run, source, last)
    run.configure(last + 200, TRACKING)
    last = _queued_block(run, source, last)
    last = _settings_kept(run, source, last)
    last = _unscaled_nyquist(run, last)
    last = _discarded_samples(run, source, last)
    last = _resets_in_block(run, source, last)
    cycle = _presetn_release(run, last)
    last = _burst_at_last_issue(run, source, cycle)
    run.end(last + latency(0) + 50)
    return run


CASES = (case_workload, case_half_rate, case_idle, case_core_reset, case_apb_reset,
         case_settings, case_rate_mid_burst, case_long_burst, case_random_bursts,
         case_numeric, case_registers, case_sequences)


def main(argv):
    directory = argv[1] if len(argv) > 1 else os.path.join("..", "tests", "cases")
    names = set(argv[2:])
    total = 0
    for case in CASES:
        run = case()
        if names and run.name not in names:
            continue
        run.build()
        run.write_files(directory)
        cycles = run.events[-1].cycle + 1
        total += cycles
        residual = run.residual_db()
        note = f"  residual {residual:.1f} dB" if residual is not None else ""
        print(f"{run.name:<14} {cycles:>8} cycles {len(run.samples):>6} samples "
              f"{len(run.outputs):>6} outputs {len(run.events):>4} events{note}")
    print(f"{'total':<14} {total:>8} cycles")


if __name__ == "__main__":
    main(sys.argv)
