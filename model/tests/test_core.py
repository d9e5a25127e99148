# ------------------------------------------------------------------------------
# test_core.py  Stream model: acceptance, latency, settings and resets
# ------------------------------------------------------------------------------

import unittest

from hakodate_sic import registers as reg
from hakodate_sic.core import (BLOCK_MAX_HIGH, BLOCK_MAX_LOW, FLAG_CHAIN, FLAG_EDGE,
                               FLAG_RANGE, G_MIN, OP_APB_RESET_HIGH, OP_APB_RESET_LOW,
                               OP_END, OP_READ, OP_RESET_HIGH, OP_RESET_LOW, OP_SCAN_HIGH,
                               OP_SCAN_LOW, OP_WRITE, Event, Model, ModelError, Sample,
                               latency)

START = 1000


def samples_at(cycles, value=(100, -50)):
    return [Sample(c, value, (200, 30)) for c in cycles]


def steady(start, count, gap=16):
    return [start + k * gap for k in range(count)]


def run(cycles, events=(), end=None):
    model = Model()
    samples = samples_at(sorted(cycles))
    last = max(list(cycles) + [e.cycle for e in events] + [0])
    events = sorted(events, key=lambda e: e.cycle)
    events.append(Event(end if end is not None else last + 20000, OP_END))
    outputs, resolved = model.run(samples, events)
    return model, outputs, resolved


def write(cycle, addr, data):
    return Event(cycle, OP_WRITE, addr=addr, data=data)


def read(cycle, addr, mask=0xFFFFFFFF):
    return Event(cycle, OP_READ, addr=addr, mask=mask)


def apply_events(cycle, settings):
    return [write(cycle, reg.CONFIG, settings.config),
            write(cycle + 100, reg.SCALE, settings.scale),
            write(cycle + 200, reg.LOADING, settings.loading_word),
            write(cycle + 300, reg.APPLY, 1)]


class LatencyTest(unittest.TestCase):
    def test_values(self):
        self.assertEqual(latency(0), 11951)
        self.assertEqual(latency(1), 18079)

    def test_every_output_leaves_after_latency(self):
        cycles = [START + k * 100000 // 6144 for k in range(800)]
        _, outputs, _ = run(cycles)
        self.assertEqual([o[0] for o in outputs], [c + 11951 for c in cycles])


class AcceptanceTest(unittest.TestCase):
    def test_gap_classes(self):
        base = steady(START, 10)
        last = base[-1]
        extra = [base[3] + 15,          # G < N
                 last + 18,             # N + 2 <= G
                 last + G_MIN - 1]      # still below G_min
        follow = [last + 16 + 1000]     # discarded too, t_last is unchanged
        restart = steady(last + G_MIN, 5)
        model, outputs, _ = run(base + extra + follow + restart)
        self.assertEqual([o[0] - 11951 for o in outputs], base + restart)
        self.assertEqual(model.counts["accepted"], 15)
        self.assertEqual(model.counts["gap_short"], 1)
        self.assertEqual(model.counts["burst_early"], 3)
        self.assertEqual(model.counts["bursts"], 2)
        self.assertEqual((model.gap_short, model.burst_early), (1, 1))
        self.assertEqual(len(outputs), 15)

    def test_gap_of_n_plus_one_stays_in_burst(self):
        cycles = [START + k * 17 for k in range(384)]
        model, _, _ = run(cycles)
        self.assertEqual(model.counts["bursts"], 1)
        self.assertEqual(model.counts["blocks"], 1)
        self.assertEqual(model.counts["padded_blocks"], 0)

    def test_ignored_while_not_ready(self):
        events = [Event(2000, OP_RESET_LOW), Event(2400, OP_RESET_HIGH)]
        cycles = [2200, 2401] + steady(3000, 4)
        model, outputs, _ = run(cycles, events)
        self.assertEqual(model.counts["ignored"], 2)
        self.assertEqual(model.counts["accepted"], 4)
        self.assertEqual([o[0] for o in outputs], [c + 11951 for c in cycles[2:]])

    def test_unspecified_start_is_refused(self):
        with self.assertRaises(ModelError):
            run([500] + steady(START, 4))

    def test_history_crosses_blocks_only_within_a_burst(self):
        # the second block of one burst differs from the same samples as a new burst
        first = steady(START, 768)
        model_one, out_one, _ = run(first)
        second = steady(START, 384) + steady(START + 384 * 16 + G_MIN, 384)
        model_two, out_two, _ = run(second)
        self.assertEqual(model_two.counts["bursts"], 2)
        self.assertNotEqual([o[1] for o in out_one[384:]], [o[1] for o in out_two[384:]])


class PaddedBlockTest(unittest.TestCase):
    def test_padded_block_outputs_only_its_samples(self):
        cycles = steady(START, 384 + 100)
        model, outputs, _ = run(cycles)
        self.assertEqual(model.counts["blocks"], 2)
        self.assertEqual(model.counts["padded_blocks"], 1)
        self.assertEqual(len(outputs), 484)
        self.assertEqual(model.trigger_times, [cycles[383], cycles[-1] + 18])

    def test_half_rate_trigger(self):
        cycles = steady(START, 10, gap=32)
        model, _, _ = run(cycles, [write(500, reg.CONFIG, reg.CONFIG_DEFAULT | 1),
                                   write(800, reg.APPLY, 1)])
        self.assertEqual(model.trigger_times, [cycles[-1] + 34])


class TableClearTest(unittest.TestCase):
    def test_rate_change_clears_tables(self):
        full = steady(START, 3 * 384)
        half_start = full[-1] + G_MIN
        half = steady(half_start, 384, gap=32)
        events = [write(full[-1] + 1000, reg.CONFIG, reg.CONFIG_DEFAULT | 1),
                  write(full[-1] + 1100, reg.APPLY, 1)]
        model, outputs, _ = run(full + half, events)
        self.assertEqual(model.counts["table_clears"], 1)
        self.assertEqual((model.pointer, model.batches), (128, 1))
        self.assertEqual(outputs[-1][0], half[-1] + 18079)

    def test_rate_applied_in_mid_burst_waits_for_next_burst(self):
        full = steady(START, 500)
        half = steady(full[-1] + G_MIN, 500, gap=32)
        after = steady(half[-1] + G_MIN, 10)
        events = [write(full[200], reg.CONFIG, reg.CONFIG_DEFAULT | 1),
                  write(full[200] + 100, reg.APPLY, 1),
                  write(half[100], reg.CONFIG, reg.CONFIG_DEFAULT),
                  write(half[100] + 100, reg.APPLY, 1)]
        model, outputs, _ = run(full + half + after, events)
        self.assertEqual(model.counts["accepted"], 1010)
        self.assertEqual((model.gap_short, model.burst_early), (0, 0))
        self.assertEqual(model.counts["bursts"], 3)
        self.assertEqual(model.counts["table_clears"], 2)
        expected = [c + 11951 for c in full] + [c + 18079 for c in half] \
            + [c + 11951 for c in after]
        self.assertEqual([o[0] for o in outputs], expected)

    def test_same_rate_keeps_tables(self):
        cycles = steady(START, 384) + steady(START + 384 * 16 + G_MIN, 384)
        model, _, _ = run(cycles)
        self.assertEqual(model.counts["table_clears"], 0)
        self.assertEqual((model.pointer, model.batches), (0, 2))


class ApplyTimingTest(unittest.TestCase):
    masks = reg.make_settings(forward_mask=0x0FF, inverse_mask=0x001)

    def trigger_masks(self, apply_cycle):
        cycles = steady(START, 384 * 2)
        events = apply_events(apply_cycle - 300, self.masks)
        model, _, _ = run(cycles, events)
        return [log[2].forward_mask for log in model.block_log], cycles[383]

    def test_boundary_after_window_uses_new_settings(self):
        trigger = START + 383 * 16
        masks, _ = self.trigger_masks(trigger - 120)
        self.assertEqual(masks, [0x0FF, 0x0FF])

    def test_boundary_before_apply_uses_old_settings(self):
        trigger = START + 383 * 16
        masks, _ = self.trigger_masks(trigger + 1)
        self.assertEqual(masks, [0x01F, 0x0FF])

    def test_boundary_inside_window_is_refused(self):
        trigger = START + 383 * 16
        with self.assertRaises(ModelError):
            self.trigger_masks(trigger - 50)


class ResetTest(unittest.TestCase):
    def test_core_reset_drops_outputs_and_reloads_applied(self):
        cycles = steady(START, 500)
        reset = cycles[-1] + 3
        applied = reg.make_settings(forward_mask=0x00F, inverse_mask=0x1F0)
        events = apply_events(500, applied)
        events += [write(reset - 500, reg.SCALE, 0x000001FF),
                   Event(reset, OP_RESET_LOW),
                   write(reset + 200, reg.APPLY, 1),
                   Event(reset + 400, OP_RESET_HIGH),
                   read(reset + 400, reg.SCALE)]
        after = steady(reset + 400 + 600, 384)
        model, outputs, resolved = run(cycles + [reset + 401] + after, events)
        refused = [e for e in resolved if e.op == OP_WRITE and e.addr == reg.APPLY]
        self.assertEqual([e.flags for e in refused], [0, 1])
        self.assertEqual(model.counts["ignored"], 1)
        self.assertEqual(len(outputs), 384)
        self.assertEqual(model.block_log[-1][2].forward_mask, 0x00F)
        self.assertEqual(model.blocks, 1)
        scale = [e for e in resolved if e.op == OP_READ][0]
        self.assertEqual(scale.data, 0x1FF)

    def test_sample_in_unspecified_window_is_refused(self):
        events = [Event(2000, OP_RESET_LOW), Event(2100, OP_RESET_HIGH)]
        with self.assertRaises(ModelError):
            run([2300], events)


class HeldAccessTest(unittest.TestCase):
    def pulse(self, accesses, low=1000, high=1150):
        events = [write(500, reg.CONFIG, 0x1250),
                  Event(low, OP_APB_RESET_LOW), Event(high, OP_APB_RESET_HIGH)]
        return run([], events + accesses, end=3000)

    def test_access_over_the_release_completes_at_fifth_edge(self):
        accesses = [Event(1110, OP_READ, flags=FLAG_EDGE, addr=reg.CONFIG, mask=0xFFFFFFFF),
                    read(1400, reg.CONFIG)]
        _, _, resolved = self.pulse(accesses)
        reads = [e for e in resolved if e.op == OP_READ]
        self.assertEqual([(e.data, e.flags) for e in reads],
                         [(reg.CONFIG_DEFAULT, 0x52), (reg.CONFIG_DEFAULT, 0)])

    def test_write_held_by_the_reset_takes_effect(self):
        accesses = [Event(1100, OP_WRITE, flags=FLAG_EDGE, addr=reg.LOADING, data=77),
                    read(1400, reg.LOADING)]
        _, _, resolved = self.pulse(accesses)
        self.assertEqual([e.flags for e in resolved if e.op == OP_WRITE], [0, 0x52])
        self.assertEqual([e.data for e in resolved if e.op == OP_READ], [77])

    def test_unflagged_access_keeps_its_flags(self):
        _, _, resolved = self.pulse([read(1150, reg.ID)])
        self.assertEqual([e.flags for e in resolved if e.op == OP_READ], [0])

    def test_edge_outside_the_release_is_refused(self):
        with self.assertRaises(ModelError):
            self.pulse([Event(1200, OP_READ, flags=FLAG_EDGE, addr=reg.ID, mask=1)])
        with self.assertRaises(ModelError):
            self.pulse([Event(1171, OP_READ, flags=FLAG_EDGE, addr=reg.ID, mask=1)])

    def test_edges_at_both_ends_of_the_hold(self):
        for cycle in (1030, 1170):
            _, _, resolved = self.pulse([Event(cycle, OP_READ, flags=FLAG_EDGE, addr=reg.ID, mask=1)])
            self.assertEqual([e.flags for e in resolved if e.op == OP_READ], [0x52])

    def test_access_next_to_the_fall_is_refused(self):
        with self.assertRaises(ModelError):
            self.pulse([read(1029, reg.ID)])

    def test_read_under_way_at_the_fall_returns_old_value(self):
        events = [write(500, reg.CONFIG, 0x1250), read(1000, reg.CONFIG),
                  Event(1020, OP_APB_RESET_LOW), Event(1220, OP_APB_RESET_HIGH),
                  read(1400, reg.CONFIG)]
        _, _, resolved = run([], events, end=3000)
        self.assertEqual([e.data for e in resolved if e.op == OP_READ], [0x1250, reg.CONFIG_DEFAULT])

    def test_write_or_late_fall_during_an_access_is_refused(self):
        for access, fall in ((write(1000, reg.CONFIG, 1), 1010), (read(1000, reg.ID), 1040)):
            with self.assertRaises(ModelError):
                run([], [access, Event(fall, OP_APB_RESET_LOW),
                         Event(fall + 200, OP_APB_RESET_HIGH)], end=3000)

    def test_apply_after_the_release_is_refused(self):
        with self.assertRaises(ModelError):
            self.pulse([write(1300, reg.APPLY, 1)])


class ShiftModeTest(unittest.TestCase):
    def episode(self, more, samples=()):
        events = [Event(2000, OP_RESET_LOW), Event(2100, OP_APB_RESET_LOW),
                  Event(2200, OP_SCAN_HIGH), Event(2300, OP_APB_RESET_HIGH),
                  Event(2700, OP_SCAN_LOW)]
        return run(list(samples), events + more, end=60000)

    def test_reset_again_after_the_shift_mode(self):
        more = [Event(2800, OP_APB_RESET_LOW), Event(2900, OP_APB_RESET_HIGH),
                Event(3000, OP_RESET_HIGH), read(3300, reg.CONFIG)]
        model, outputs, resolved = self.episode(more, steady(4000, 384))
        self.assertEqual(len(outputs), 384)
        self.assertEqual([e.data for e in resolved if e.op == OP_READ], [reg.CONFIG_DEFAULT])
        self.assertEqual(model.counts["blocks"], 1)

    def test_access_before_the_apb_reset_is_refused(self):
        with self.assertRaises(ModelError):
            self.episode([read(2800, reg.ID)])

    def test_core_release_before_the_apb_reset_is_refused(self):
        with self.assertRaises(ModelError):
            self.episode([Event(2800, OP_RESET_HIGH)])

    def test_core_released_in_the_shift_mode_must_be_reset(self):
        events = [Event(2000, OP_RESET_LOW), Event(2100, OP_APB_RESET_LOW),
                  Event(2200, OP_SCAN_HIGH), Event(2300, OP_APB_RESET_HIGH),
                  Event(2400, OP_RESET_HIGH), Event(2700, OP_SCAN_LOW),
                  Event(2800, OP_APB_RESET_LOW), Event(2900, OP_APB_RESET_HIGH)]
        with self.assertRaises(ModelError):
            run(steady(4000, 10), events, end=30000)
        again = events + [Event(3000, OP_RESET_LOW), Event(3100, OP_RESET_HIGH)]
        _, outputs, _ = run(steady(4000, 10), again, end=30000)
        self.assertEqual(len(outputs), 10)

    def test_shift_mode_outside_the_resets_is_refused(self):
        with self.assertRaises(ModelError):
            run([], [Event(2000, OP_SCAN_HIGH), Event(2100, OP_SCAN_LOW)], end=3000)


class RegisterTest(unittest.TestCase):
    def test_fields_and_errors(self):
        events = [write(100, reg.CONFIG, 0xFFFFFFFF), read(200, reg.CONFIG),
                  write(300, 0x804, 1), read(400, 0x006), read(500, reg.APPLY),
                  write(600, reg.ID, 0), read(700, reg.ID)]
        _, _, resolved = run([], events, end=1000)
        reads = [(e.data, e.flags) for e in resolved if e.op == OP_READ]
        self.assertEqual(reads, [(0x1771, 0), (0, 1), (0, 0), (0x53494301, 0)])
        self.assertEqual(resolved[2].flags, 1)

    def test_reads_leave_the_registers(self):
        events = [write(100, reg.CONFIG, 0xFFFFFFFF), read(200, reg.SCALE),
                  read(300, reg.SCALE)]
        _, _, resolved = run([], events, end=1000)
        self.assertEqual([e.data for e in resolved if e.op == OP_READ],
                         [reg.SCALE_DEFAULT, reg.SCALE_DEFAULT])


class BlockMaxTest(unittest.TestCase):
    def reads(self, cycles, events):
        _, _, resolved = run(cycles, events, end=60000)
        return [(e.data, e.flags) for e in resolved if e.op == OP_READ]

    def test_zero_until_a_block_may_have_ended(self):
        cycles = steady(START, 384)
        events = [read(900, reg.BLOCK_MAX), read(cycles[-1] + 4600, reg.BLOCK_MAX)]
        self.assertEqual(self.reads(cycles, events), [(0, 0), (0, 0)])

    def test_bounds_once_a_full_block_has_ended(self):
        cycles = steady(START, 384)
        events = [read(cycles[-1] + latency(0) + 300, reg.BLOCK_MAX)]
        bounds = BLOCK_MAX_LOW | BLOCK_MAX_HIGH << 16
        self.assertEqual(self.reads(cycles, events), [(bounds, FLAG_RANGE)])

    def test_padded_block_alone_gives_no_bounds(self):
        cycles = steady(START, 100)
        with self.assertRaises(ModelError):
            run(cycles, [read(cycles[-1] + latency(0) + 300, reg.BLOCK_MAX)], end=60000)

    def test_read_while_a_block_may_end_is_refused(self):
        cycles = steady(START, 384)
        with self.assertRaises(ModelError):
            run(cycles, [read(cycles[-1] + 6000, reg.BLOCK_MAX)], end=60000)

    def test_zero_again_after_a_core_reset(self):
        cycles = steady(START, 384)
        reset = cycles[-1] + latency(0) + 1000
        events = [Event(reset, OP_RESET_LOW), Event(reset + 400, OP_RESET_HIGH),
                  read(reset + 1500, reg.BLOCK_MAX)]
        self.assertEqual(self.reads(cycles, events), [(0, 0)])

    def test_mask_zero_is_not_checked(self):
        cycles = steady(START, 384)
        events = [read(cycles[-1] + 6000, reg.BLOCK_MAX, mask=0)]
        self.assertEqual(self.reads(cycles, events), [(0, 0)])


class ChainTest(unittest.TestCase):
    def chained(self, cycle, op, addr, data=0):
        mask = 0xFFFFFFFF if op == OP_READ else 0
        return Event(cycle, op, flags=FLAG_CHAIN, addr=addr, data=data, mask=mask)

    def test_each_transfer_returns_its_own_register(self):
        events = [write(500, reg.CONFIG, 0x1640),
                  self.chained(500, OP_READ, reg.CONFIG),
                  self.chained(500, OP_WRITE, reg.SCALE, 0x0003007F),
                  self.chained(500, OP_READ, reg.SCALE),
                  self.chained(500, OP_READ, reg.ID)]
        _, _, resolved = run([], events, end=2000)
        self.assertEqual([e.flags for e in resolved if e.op != OP_END], [0] + [FLAG_CHAIN] * 4)
        self.assertEqual([e.data for e in resolved if e.op == OP_READ],
                         [0x1640, 0x0003007F, reg.IDENTIFIER])

    def test_chain_needs_an_access_in_its_cycle(self):
        with self.assertRaises(ModelError):
            run([], [write(500, reg.CONFIG, 1), self.chained(510, OP_READ, reg.CONFIG)],
                end=2000)

    def test_chain_to_a_status_register_is_refused(self):
        with self.assertRaises(ModelError):
            run([], [read(500, reg.ID), self.chained(500, OP_READ, reg.STATUS)], end=2000)

    def test_next_access_waits_for_the_whole_chain(self):
        chain = [read(500, reg.ID), self.chained(500, OP_READ, reg.CONFIG),
                 self.chained(500, OP_READ, reg.SCALE)]
        with self.assertRaises(ModelError):
            run([], chain + [read(620, reg.ID)], end=2000)
        run([], chain + [read(680, reg.ID)], end=2000)

    def test_apb_reset_during_a_chain_is_refused(self):
        chain = [read(500, reg.ID), self.chained(500, OP_READ, reg.CONFIG)]
        with self.assertRaises(ModelError):
            run([], chain + [Event(520, OP_APB_RESET_LOW), Event(720, OP_APB_RESET_HIGH)],
                end=2000)


if __name__ == "__main__":
    unittest.main()
