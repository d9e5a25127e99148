# ------------------------------------------------------------------------------
# test_cases.py  Committed case files match the generator
# ------------------------------------------------------------------------------

import filecmp
import os
import tempfile
import unittest

from hakodate_sic import cases
from hakodate_sic import registers as reg
from hakodate_sic.core import FLAG_CHAIN, FLAG_EDGE, FLAG_RANGE, G_MIN, OP_READ, OP_WRITE, latency

COMMITTED = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
FILES = ("count.hex", "samples.hex", "expect.hex", "events.hex", "info.txt")


class CaseFilesTest(unittest.TestCase):
    def test_committed_files_are_current(self):
        total = 0
        with tempfile.TemporaryDirectory() as directory:
            for case in cases.CASES:
                run = case().build()
                run.write_files(directory)
                self.assertEqual(run.events[-1].op, 0x07)
                total += run.events[-1].cycle + 1
                for name in FILES:
                    fresh = os.path.join(directory, run.name, name)
                    kept = os.path.join(COMMITTED, run.name, name)
                    self.assertTrue(os.path.exists(kept), kept)
                    self.assertTrue(filecmp.cmp(fresh, kept, shallow=False),
                                    f"{run.name}/{name} differs from the generator")
        self.assertLess(total, 3_000_000)


class SequencesTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.case = cases.case_sequences().build()
        cls.cycles = {s.cycle for s in cls.case.samples}

    def test_only_the_late_samples_are_discarded(self):
        counts = self.case.model.counts
        self.assertEqual(counts["accepted"], len(self.cycles) - 2)
        self.assertEqual((counts["ignored"], counts["gap_short"], counts["burst_early"]), (0, 1, 1))

    def offsets_found(self, sweep, rate_half):
        # one-sample bursts only, each at least G_min from any other sample
        ordered = sorted(self.cycles)
        single = {c for a, c, b in zip(ordered, ordered[1:], ordered[2:])
                  if c - a >= G_MIN and b - c >= G_MIN}
        found = set()
        for cycle in single:
            for offset in sweep:
                if cycle - offset - latency(rate_half) in single:
                    found.add(offset)
        return found

    def test_full_rate_sweep_lands_around_the_output(self):
        self.assertEqual(self.offsets_found(cases.FULL_SWEEP, 0), set(cases.FULL_SWEEP))

    def test_half_rate_sweep_lands_around_the_output(self):
        self.assertEqual(self.offsets_found(cases.HALF_SWEEP, 1), set(cases.HALF_SWEEP))

    def test_burst_meets_the_last_issue_before_the_wrap_gap(self):
        ordered = sorted(self.cycles)
        gaps = [b - a for a, b in zip(ordered, ordered[1:])]
        self.assertEqual(gaps[-384], cases.WRAP_GAP)
        self.assertEqual(gaps[-784], latency(0) - cases.ISSUE_LEAD)
        self.assertGreaterEqual(cases.WRAP_GAP - latency(0), 65536)

    def test_accesses_over_the_release_are_timed(self):
        timed = [e for e in self.case.events
                 if e.op in (OP_READ, OP_WRITE) and e.flags & FLAG_EDGE]
        self.assertEqual(len(timed), len(cases.RELEASE_OFFSETS))
        self.assertTrue(all(e.flags >> 4 == 5 for e in timed))

    def test_block_max_is_read_as_zero_and_within_bounds(self):
        reads = [e for e in self.case.events if e.op == OP_READ and e.addr == reg.BLOCK_MAX]
        self.assertEqual(sorted(e.flags & FLAG_RANGE for e in reads), [0, 0, FLAG_RANGE, FLAG_RANGE])
        self.assertTrue(all(e.mask == 0xFFFFFFFF for e in reads))

    def test_register_chain_is_back_to_back(self):
        chained = [e for e in self.case.events if e.flags & FLAG_CHAIN]
        self.assertEqual(len(chained), len(cases.REGISTER_CHAIN) - 1)
        self.assertEqual(len({e.cycle for e in chained}), 1)


if __name__ == "__main__":
    unittest.main()
