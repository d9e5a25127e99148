# ------------------------------------------------------------------------------
# ci_summary.py  Closing line of a CI run
# ------------------------------------------------------------------------------

import pathlib
import sys

STEPS = ["function", "flow", "model", "early", "floorplan",
         "gating", "vt", "isolation", "scan_shift", "reset_rtl", "reset_netlist"]

folder = pathlib.Path(sys.argv[1])
passed = 0
failed = 0
for step in STEPS:
    verdict_file = folder / f"{step}.verdict"
    verdict = verdict_file.read_text().strip() if verdict_file.exists() else "not run"
    print(f"{step:<14} {verdict}")
    if verdict == "passed":
        passed += 1
    else:
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
