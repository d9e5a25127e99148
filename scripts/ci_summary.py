# ------------------------------------------------------------------------------
# ci_summary.py  Closing line of a CI run
# ------------------------------------------------------------------------------

import pathlib
import sys
import time

STEPS = ["model", "isolation", "carry_save_spans", "reset_rtl", "faults", "unit",
         "function", "flow", "early", "floorplan", "gating", "vt", "scan_shift", "reset_netlist"]

folder = pathlib.Path(sys.argv[1])
passed = 0
failed = 0
for step in STEPS:
    verdict_file = folder / f"{step}.verdict"
    seconds_file = folder / f"{step}.seconds"
    verdict = verdict_file.read_text().strip() if verdict_file.exists() else "not run"
    seconds = seconds_file.read_text().strip() + " s" if seconds_file.exists() else ""
    print(f"{step:<14} {verdict:<8} {seconds:>8}")
    if verdict == "passed":
        passed += 1
    else:
        failed += 1

# A step missing from the list fails the run, so that none goes uncounted.
for verdict_file in sorted(folder.glob("*.verdict")):
    if verdict_file.stem not in STEPS:
        print(f"{verdict_file.stem:<14} not counted: the step is missing from the summary")
        failed += 1

started = folder / "started"
if started.exists():
    print(f"{'total':<14} {'':<8} {int(time.time()) - int(started.read_text()):>6} s")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
