# ------------------------------------------------------------------------------
# core.py  Cycle-level stream model of the canceller
# ------------------------------------------------------------------------------

from dataclasses import dataclass, replace

from . import registers as reg
from .pairs import SLOTS, Covariance, Weights, process_bins
from .solver import run_batch
from .transform import forward, inverse

# ==============================================================================
# Timing constants
# ==============================================================================

G_MIN = 6250
BLOCK_NEW = 384
HISTORY = 128
READY_DELAY = 600
CLEAR_CYCLES = 256

# An APB event starts up to one pclk period after its cycle, and the settings
# are in use 100 cycles after that, so no boundary may fall in this window.
APPLY_WINDOW = 120

# Quiet intervals around reads of values that cross from the core
STATUS_SETTLE = 300
STATUS_HOLD = 60
RESET_SETTLE = 1000
SOLVER_SETTLE = 20000
APPLY_BUSY_SETTLE = 1000
APB_SPACING = 100

# Windows around resets that the generator keeps free
RESET_OUTPUT_GUARD = (1, 12)
RESET_SAMPLE_GUARD = 8
APPLY_IN_RESET_MARGIN = 200
APPLY_AFTER_RESET = 800

# Accesses held over the release of presetn, in clk cycles and pclk edges.
# The setup phase of an access comes at the second pclk edge after its cycle,
# so from 30 cycles after the fall it is at the fourth edge or later and is
# held, and up to 20 cycles after the rise it is at the fourth edge at the
# latest, which completes at the fifth.
HELD_AFTER_FALL = 30
HELD_BEFORE_RISE = 200
HELD_AFTER_RISE = 20
HELD_COMPLETION = 60
RELEASE_EDGE = 5

# A read whose access is under way when presetn falls completes before the reset acts
FALL_AFTER_READ = 28

# Back-to-back transfers, each allowed four pclk cycles
CHAIN_STEP = 40

# BLOCK_MAX bounds once a full block has ended: the phases of specification
# section 4.1 without its stall lines, and the block budget
BLOCK_MAX_LOW = 4970
BLOCK_MAX_HIGH = 5400

# A block cannot end sooner after its trigger than its forward, per-bin and inverse phases
BLOCK_SHORTEST = 2304 + 1292 + 1152

OP_WRITE = 0x01
OP_READ = 0x02
OP_RESET_LOW = 0x03
OP_RESET_HIGH = 0x04
OP_APB_RESET_LOW = 0x05
OP_APB_RESET_HIGH = 0x06
OP_END = 0x07
OP_SCAN_HIGH = 0x08
OP_SCAN_LOW = 0x09

FLAG_EDGE = 0x02
FLAG_RANGE = 0x04
FLAG_CHAIN = 0x08

CHAIN_REGISTERS = (reg.ID, reg.CONFIG, reg.SCALE, reg.LOADING)

ZERO = (0, 0)


def sample_gap(rate_half):
    return 32 if rate_half else 16


def latency(rate_half):
    return 383 * (sample_gap(rate_half) + 1) + 5440


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Sample:
    cycle: int
    rx: tuple
    ref: tuple


@dataclass(frozen=True)
class Event:
    cycle: int
    op: int
    flags: int = 0
    addr: int = 0
    data: int = 0
    mask: int = 0


class Burst:
    def __init__(self, rate_half, previous_rate):
        self.rate_half = rate_half
        self.previous_rate = previous_rate
        self.gap = sample_gap(rate_half)
        self.latency = latency(rate_half)
        self.last = None
        self.block = []
        self.history = [(ZERO, ZERO)] * HISTORY
        self.first_block = True


def _within(times, low, high):
    return any(low < t <= high for t in times)


class Model:
    def __init__(self):
        # APB side
        self.config = reg.CONFIG_DEFAULT
        self.scale = reg.SCALE_DEFAULT
        self.loading = reg.LOADING_DEFAULT
        self.applied = reg.DEFAULTS
        self.gap_short = 0
        self.burst_early = 0
        self.apb_in_reset = False
        self.last_apb_event = None
        self.last_apb_read = False
        self.apb_spacing = APB_SPACING
        self.accepted_applies = []
        self.apb_reset_edges = []
        self.apb_reset_low = None
        self.apb_reset_high = None
        self.held_accesses = []

        # shift mode
        self.scan_mode = False
        self.released_in_scan = set()
        self.undefined = set()

        # core side
        self.settings = reg.DEFAULTS
        self.pending = []
        self.in_reset = False
        self.reset_low = None
        self.reset_high = -1
        self.ready_from = -1 + READY_DELAY
        self.reset_edges = []
        self._clear_core()

        # records
        self.outputs = []
        self.sources = {}
        self.trigger_times = []
        self.sticky_times = {reg.STATUS_GAP_SHORT: [], reg.STATUS_BURST_EARLY: []}
        self.counts = {"accepted": 0, "ignored": 0, "gap_short": 0,
                       "burst_early": 0, "bursts": 0, "blocks": 0,
                       "padded_blocks": 0, "table_clears": 0, "dropped_outputs": 0}
        self.block_log = []

    def _clear_tables(self):
        self.covariance = [Covariance() for _ in range(SLOTS)]
        self.weights = [Weights() for _ in range(SLOTS)]
        self.pointer = 0
        self.batches = 0

    def _clear_core(self):
        self._clear_tables()
        self.blocks = 0
        self.block_ends = []
        self.burst = None
        self.last_rate = None

    # ==========================================================================
    # Settings boundaries
    # ==========================================================================

    def _boundary(self, cycle, what):
        remaining = []
        for start, effective, settings in self.pending:
            if cycle >= effective:
                self.settings = settings
            elif cycle >= start:
                raise ModelError(f"{what} at cycle {cycle} falls in the window of "
                                 f"the apply at cycle {start}")
            else:
                remaining.append((start, effective, settings))
        self.pending = remaining

    # ==========================================================================
    # Sample stream
    # ==========================================================================

    def _ready(self, cycle):
        return not self.in_reset and cycle >= self.ready_from

    def _advance(self, cycle):
        burst = self.burst
        if burst is not None and burst.block:
            due = burst.last + burst.gap + 2
            if due <= cycle:
                self._trigger(due, padded=True)

    def _sticky(self, bit, cycle):
        if bit == reg.STATUS_GAP_SHORT:
            self.gap_short = 1
            self.counts["gap_short"] += 1
        else:
            self.burst_early = 1
            self.counts["burst_early"] += 1
        self.sticky_times[bit].append(cycle)
        if self.apb_in_reset:
            raise ModelError(f"sticky event at cycle {cycle} during the APB reset")
        for edge in self.apb_reset_edges:
            if edge - STATUS_SETTLE < cycle <= edge + STATUS_HOLD:
                raise ModelError(f"sticky event at cycle {cycle} next to an APB reset edge")

    def _sample(self, sample):
        t = sample.cycle
        if self.reset_low is not None and self.reset_low < t <= self.reset_low + RESET_SAMPLE_GUARD:
            raise ModelError(f"sample at cycle {t} right after rst_n falls")
        if self.reset_high + 2 <= t < self.reset_high + READY_DELAY:
            raise ModelError(f"sample at cycle {t} in the unspecified window after rst_n rises")
        if self.scan_mode or "core" in self.undefined:
            raise ModelError(f"sample at cycle {t} while the core state is not defined")
        if not self._ready(t):
            self.counts["ignored"] += 1
            return

        burst = self.burst
        if burst is None:
            self._start_burst(t)
        else:
            gap = t - burst.last
            if gap < burst.gap:
                self._sticky(reg.STATUS_GAP_SHORT, t)
                return
            if gap > burst.gap + 1:
                if gap < G_MIN:
                    self._sticky(reg.STATUS_BURST_EARLY, t)
                    return
                self._start_burst(t)

        burst = self.burst
        burst.last = t
        burst.block.append((t, sample.rx, sample.ref))
        self.counts["accepted"] += 1
        if len(burst.block) == BLOCK_NEW:
            self._trigger(t, padded=False)

    def _start_burst(self, cycle):
        self._boundary(cycle, "burst start")
        burst = Burst(self.settings.rate_half, self.last_rate)
        self.last_rate = burst.rate_half
        self.burst = burst
        self.counts["bursts"] += 1

    # ==========================================================================
    # Block processing
    # ==========================================================================

    def _trigger(self, cycle, padded):
        self._boundary(cycle, "block trigger")
        burst = self.burst
        settings = self.settings
        self.trigger_times.append(cycle)
        self.blocks += 1
        self.counts["blocks"] += 1
        if padded:
            self.counts["padded_blocks"] += 1

        count = len(burst.block)
        new = [(rx, ref) for _, rx, ref in burst.block]
        new += [(ZERO, ZERO)] * (BLOCK_NEW - count)
        positions = burst.history + new

        y_spectrum = forward([p[0] for p in positions], settings.forward_mask)
        x_spectrum = forward([p[1] for p in positions], settings.forward_mask)

        if burst.first_block and burst.previous_rate is not None \
                and burst.previous_rate != burst.rate_half:
            self._clear_tables()
            self.counts["table_clears"] += 1
        burst.first_block = False

        cleaned = process_bins(y_spectrum, x_spectrum, self.covariance, self.weights,
                               settings.forget_shift)
        cleaned_time = inverse(cleaned, settings.inverse_mask)

        for n in range(count):
            due = burst.block[n][0] + burst.latency
            self.outputs.append((due, cleaned_time[HISTORY + n]))
            self.sources[due] = burst.block[n][0]

        # the last output word is written before the last output is due
        self.block_ends.append((cycle, due, count == BLOCK_NEW))

        self.pointer = run_batch(self.covariance, self.weights, self.pointer,
                                 settings.batch_size, settings.loading, settings.floor_shift)
        self.batches = (self.batches + 1) & 0xFFFF

        self.block_log.append((cycle, count, settings))
        burst.history = positions[BLOCK_NEW:]
        burst.block = []

    # ==========================================================================
    # Resets
    # ==========================================================================

    def _core_reset_low(self, cycle):
        low, high = RESET_OUTPUT_GUARD
        kept = []
        for due, value in self.outputs:
            if cycle - low <= due <= cycle + high:
                raise ModelError(f"output due at cycle {due} next to the core reset at {cycle}")
            if due > cycle:
                self.counts["dropped_outputs"] += 1
            else:
                kept.append((due, value))
        self.outputs = kept
        self.in_reset = True
        self.reset_low = cycle
        self.reset_edges.append(cycle)
        self.pending = []
        self._clear_core()
        if not self.scan_mode:
            self.undefined.discard("core")

    def _core_reset_high(self, cycle):
        if not self.in_reset:
            raise ModelError(f"rst_n rises at cycle {cycle} without a reset")
        self.in_reset = False
        self.reset_high = cycle
        self.ready_from = cycle + READY_DELAY
        self.reset_edges.append(cycle)
        self.settings = self.applied
        if self.scan_mode:
            self.released_in_scan.add("core")
        elif self.apb_in_reset or "apb" in self.undefined:
            raise ModelError("core reset ends during the APB reset")

    def _apb_reset_low(self, cycle):
        if self.last_apb_event is not None and cycle - self.last_apb_event < self.apb_spacing:
            single = self.apb_spacing == APB_SPACING
            if not (single and self.last_apb_read and cycle - self.last_apb_event <= FALL_AFTER_READ):
                raise ModelError(f"APB reset at cycle {cycle} during an access")
        for start in self.accepted_applies:
            if cycle - APPLY_BUSY_SETTLE < start <= cycle:
                raise ModelError(f"APB reset at cycle {cycle} while an apply may be busy")
        for times in self.sticky_times.values():
            if _within(times, cycle - STATUS_SETTLE, cycle):
                raise ModelError(f"APB reset at cycle {cycle} next to a sticky event")
        self.apb_in_reset = True
        self.apb_reset_low = cycle
        self.apb_reset_edges.append(cycle)
        if not self.scan_mode:
            self.undefined.discard("apb")
        self.config = reg.CONFIG_DEFAULT
        self.scale = reg.SCALE_DEFAULT
        self.loading = reg.LOADING_DEFAULT
        self.applied = reg.DEFAULTS
        self.gap_short = 0
        self.burst_early = 0

    def _apb_reset_high(self, cycle):
        self.apb_in_reset = False
        self.apb_reset_high = cycle
        self.apb_reset_edges.append(cycle)
        if self.scan_mode:
            self.released_in_scan.add("apb")
        for start in self.held_accesses:
            if cycle - start > HELD_BEFORE_RISE:
                raise ModelError(f"access at cycle {start} held too long by the APB reset")
        if self.held_accesses:
            self.last_apb_event = cycle + HELD_COMPLETION
        self.held_accesses = []

    def _scan_high(self, cycle):
        if not (self.in_reset and self.apb_in_reset):
            raise ModelError(f"scan_mode rises at cycle {cycle} outside both resets")
        self.scan_mode = True

    def _scan_low(self, cycle):
        if not self.scan_mode:
            raise ModelError(f"scan_mode falls at cycle {cycle} outside the shift mode")
        self.scan_mode = False
        self.undefined |= self.released_in_scan
        self.released_in_scan = set()

    # ==========================================================================
    # APB accesses
    # ==========================================================================

    def _chained(self, event):
        cycle = event.cycle
        if cycle != self.last_apb_event or self.apb_in_reset or self.held_accesses:
            raise ModelError(f"back-to-back access at cycle {cycle} without an access "
                             f"before it in the same cycle")
        if self.apb_reset_high is not None and cycle <= self.apb_reset_high + HELD_AFTER_RISE:
            raise ModelError(f"back-to-back access at cycle {cycle} held by the APB reset")
        if event.addr & 0xFFF not in CHAIN_REGISTERS or event.flags & FLAG_EDGE:
            raise ModelError(f"back-to-back access at cycle {cycle} to {event.addr:#05x}")
        self.last_apb_read = event.op == OP_READ
        self.apb_spacing += CHAIN_STEP
        return FLAG_CHAIN

    def _apb_start(self, event):
        cycle = event.cycle
        if self.scan_mode or "apb" in self.undefined:
            raise ModelError(f"APB access at cycle {cycle} while the APB side is not defined")
        if event.flags & FLAG_CHAIN:
            return self._chained(event)
        self.last_apb_read = event.op == OP_READ
        if self.last_apb_event is not None and cycle - self.last_apb_event < self.apb_spacing:
            raise ModelError(f"APB access at cycle {cycle} too close to the one before")
        self.last_apb_event = cycle
        self.apb_spacing = APB_SPACING
        held = False
        if self.apb_in_reset:
            if cycle < self.apb_reset_low + HELD_AFTER_FALL:
                raise ModelError(f"APB access at cycle {cycle} next to the fall of presetn")
            self.held_accesses.append(cycle)
            held = True
        elif self.apb_reset_high is not None and cycle <= self.apb_reset_high + HELD_AFTER_RISE:
            held = True

        # an access held by the APB reset completes at a fixed pclk edge after the rise
        if event.flags & FLAG_EDGE:
            if not held:
                raise ModelError(f"completion edge asked for the access at cycle {cycle}, "
                                 f"which presetn does not hold")
            return FLAG_EDGE | (RELEASE_EDGE << 4)
        return 0

    def _apply(self, cycle):
        if self.apb_in_reset or _within(self.apb_reset_edges, cycle - STATUS_SETTLE, cycle):
            raise ModelError(f"apply at cycle {cycle} next to an APB reset")
        core_busy = self.in_reset or cycle < self.reset_high + CLEAR_CYCLES - 6
        if self.reset_low is not None and core_busy:
            if cycle < self.reset_low + APPLY_IN_RESET_MARGIN:
                raise ModelError(f"apply at cycle {cycle} too soon after rst_n falls")
            return 1
        if cycle < self.reset_high + APPLY_AFTER_RESET:
            raise ModelError(f"apply at cycle {cycle} while core readiness is unknown")
        if self.accepted_applies and cycle - self.accepted_applies[-1] < APPLY_BUSY_SETTLE:
            raise ModelError(f"apply at cycle {cycle} while the previous one may be busy")
        self.applied = reg.Settings(self.config, self.scale, self.loading)
        self.accepted_applies.append(cycle)
        self.pending.append((cycle, cycle + APPLY_WINDOW, self.applied))
        return 0

    def _write(self, event):
        timing = self._apb_start(event)
        addr = event.addr & 0xFFF
        data = event.data & 0xFFFFFFFF
        error = 0
        if addr == reg.CONFIG:
            self.config = data & reg.CONFIG_FIELDS
        elif addr == reg.SCALE:
            self.scale = data & reg.SCALE_FIELDS
        elif addr == reg.LOADING:
            self.loading = data & reg.LOADING_FIELDS
        elif addr == reg.APPLY:
            if data & 1:
                error = self._apply(event.cycle)
        elif addr == reg.STATUS:
            for bit in (reg.STATUS_GAP_SHORT, reg.STATUS_BURST_EARLY):
                if data & bit:
                    self._check_sticky_quiet(bit, event.cycle)
                    if bit == reg.STATUS_GAP_SHORT:
                        self.gap_short = 0
                    else:
                        self.burst_early = 0
        elif addr not in reg.MAPPED:
            error = 1
        return replace(event, flags=error | timing)

    def _check_sticky_quiet(self, bit, cycle):
        if _within(self.sticky_times[bit], cycle - STATUS_SETTLE, cycle + STATUS_HOLD):
            raise ModelError(f"sticky bit {bit:#x} accessed at cycle {cycle} next to its event")

    def _check_status_copy(self, cycle, what, settle=None):
        if _within(self.reset_edges, cycle - RESET_SETTLE, cycle + STATUS_HOLD):
            raise ModelError(f"{what} read at cycle {cycle} next to a core reset edge")
        if _within(self.apb_reset_edges, cycle - STATUS_SETTLE, cycle - 1):
            raise ModelError(f"{what} read at cycle {cycle} soon after an APB reset")
        if settle and _within(self.trigger_times, cycle - settle, cycle + STATUS_HOLD):
            raise ModelError(f"{what} read at cycle {cycle} next to a block trigger")

    def _block_max(self, cycle):
        # 0 until a block after the core reset may have ended, bounds once a full block has
        if not any(trigger + BLOCK_SHORTEST <= cycle + STATUS_HOLD
                   for trigger, _, _ in self.block_ends):
            return 0, 0
        if any(full and end <= cycle - STATUS_SETTLE for _, end, full in self.block_ends):
            return BLOCK_MAX_LOW | BLOCK_MAX_HIGH << 16, FLAG_RANGE
        raise ModelError(f"BLOCK_MAX read at cycle {cycle} while a block may be ending")

    def _read(self, event):
        timing = self._apb_start(event)
        cycle = event.cycle
        addr = event.addr & 0xFFF
        mask = event.mask & 0xFFFFFFFF
        error = 0
        value = 0
        bounds = 0
        if addr == reg.ID:
            value = reg.IDENTIFIER
        elif addr == reg.CONFIG:
            value = self.config
        elif addr == reg.SCALE:
            value = self.scale
        elif addr == reg.LOADING:
            value = self.loading
        elif addr == reg.APPLY:
            value = 0
        elif addr == reg.STATUS:
            if mask & reg.STATUS_APPLY_BUSY:
                if _within(self.accepted_applies, cycle - APPLY_BUSY_SETTLE, cycle):
                    raise ModelError(f"apply_busy read at cycle {cycle} soon after an apply")
            if mask & reg.STATUS_CORE_READY:
                self._check_status_copy(cycle, "core_ready")
                if self._ready(cycle):
                    value |= reg.STATUS_CORE_READY
            if mask & reg.STATUS_GAP_SHORT:
                self._check_sticky_quiet(reg.STATUS_GAP_SHORT, cycle)
            if mask & reg.STATUS_BURST_EARLY:
                self._check_sticky_quiet(reg.STATUS_BURST_EARLY, cycle)
            if mask & (reg.STATUS_GAP_SHORT | reg.STATUS_BURST_EARLY):
                if _within(self.apb_reset_edges, cycle - STATUS_SETTLE, cycle - 1):
                    raise ModelError(f"sticky bits read at cycle {cycle} soon after an APB reset")
            value |= self.gap_short * reg.STATUS_GAP_SHORT
            value |= self.burst_early * reg.STATUS_BURST_EARLY
        elif addr == reg.BLOCKS:
            if mask:
                self._check_status_copy(cycle, "BLOCKS", settle=STATUS_SETTLE)
            value = self.blocks & 0xFFFF
        elif addr == reg.BLOCK_MAX:
            if mask:
                self._check_status_copy(cycle, "BLOCK_MAX")
                value, bounds = self._block_max(cycle)
        elif addr == reg.SOLVER:
            if mask:
                self._check_status_copy(cycle, "SOLVER", settle=SOLVER_SETTLE)
            value = self.pointer | (self.batches << 8)
        else:
            error = 1
        if bounds:
            return replace(event, flags=error | timing | bounds, data=value, mask=mask)
        return replace(event, flags=error | timing, data=value & mask, mask=mask)

    # ==========================================================================
    # Run
    # ==========================================================================

    def run(self, samples, events):
        if not events or events[-1].op != OP_END:
            raise ModelError("the last event must be the end of the run")
        items = [(s.cycle, 0, i, s) for i, s in enumerate(samples)]
        items += [(e.cycle, 1, i, e) for i, e in enumerate(events)]
        items.sort(key=lambda item: item[:3])

        resolved = []
        for cycle, kind, _, item in items:
            self._advance(cycle)
            if kind == 0:
                self._sample(item)
                continue
            if item.op == OP_WRITE:
                item = self._write(item)
            elif item.op == OP_READ:
                item = self._read(item)
            elif item.op == OP_RESET_LOW:
                self._core_reset_low(cycle)
            elif item.op == OP_RESET_HIGH:
                self._core_reset_high(cycle)
            elif item.op == OP_APB_RESET_LOW:
                self._apb_reset_low(cycle)
            elif item.op == OP_APB_RESET_HIGH:
                self._apb_reset_high(cycle)
            elif item.op == OP_SCAN_HIGH:
                self._scan_high(cycle)
            elif item.op == OP_SCAN_LOW:
                self._scan_low(cycle)
            elif item.op == OP_END:
                if item is not events[-1]:
                    raise ModelError("end of run before the last event")
            else:
                raise ModelError(f"unknown event op {item.op:#x}")
            resolved.append(item)

        end = events[-1].cycle
        self.outputs.sort(key=lambda output: output[0])
        for previous, following in zip(self.outputs, self.outputs[1:]):
            if previous[0] == following[0]:
                raise ModelError(f"two outputs due at cycle {previous[0]}")
        if self.outputs and self.outputs[-1][0] > end:
            raise ModelError(f"output due at cycle {self.outputs[-1][0]} after the end {end}")
        if self.burst is not None and self.burst.block:
            raise ModelError("the run ends before the last padded block is triggered")
        if self.scan_mode or self.held_accesses:
            raise ModelError("the run ends in the shift mode or with an access held")
        return self.outputs, resolved
