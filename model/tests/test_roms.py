# ------------------------------------------------------------------------------
# test_roms.py  Committed ROM modules match the tables
# ------------------------------------------------------------------------------

import os
import unittest

from hakodate_sic import roms

RTL = os.path.join(os.path.dirname(__file__), "..", "..", "rtl")


class RomFilesTest(unittest.TestCase):
    def test_committed_roms_are_current(self):
        for name, text in (("sic_twiddle_rom.sv", roms.twiddle_rom()),
                           ("sic_seed_rom.sv", roms.seed_rom())):
            with open(os.path.join(RTL, name)) as handle:
                self.assertEqual(handle.read(), text, name)

    def test_rom_entries(self):
        text = roms.twiddle_rom()
        self.assertIn("8'd0    : word = 32'h7fff_0000;", text)
        self.assertIn("8'd128  : word = 32'h0000_8001;", text)
        self.assertIn("7'd0    : seed = 16'hff01;", roms.seed_rom())


if __name__ == "__main__":
    unittest.main()
