# ------------------------------------------------------------------------------
# test_cases.py  Committed case files match the generator
# ------------------------------------------------------------------------------

import filecmp
import os
import tempfile
import unittest

from hakodate_sic import cases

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
        self.assertLess(total, 1_300_000)


if __name__ == "__main__":
    unittest.main()
