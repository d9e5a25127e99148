#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_vt.py  SLVT share of the standard cells
# ------------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/hakodate_sic/base"
WORK = ROOT / "build/checks/vt"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb",
          "2_floorplan.odb", "1_synth.v", "1_2_yosys.v"]

LIMIT_PERCENT = 35.0

# Physical-only cells carry no logic, so they stay out of the count
EXCLUDED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)_")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def verdict(passed, text):
    print(f"VT {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


def netlist_masters(path):
    text = path.read_text()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return [m.group(1) for m in instance.finditer(text) if m.group(1) not in keywords]


def database_masters(path):
    WORK.mkdir(parents=True, exist_ok=True)
    listing = WORK / "masters.txt"
    script = WORK / "masters.tcl"
    script.write_text(
        f"read_db {{{path}}}\n"
        f"set out [open {{{listing}}} w]\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  puts $out [[$inst getMaster] getName]\n"
        "}\n"
        "close $out\n")
    log = WORK / "masters.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not listing.exists():
        raise RuntimeError(f"openroad could not read {path} (see {log})")
    return listing.read_text().split()


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("--work", help="work folder (default build/checks/vt); give each run "
                        "that may run beside another a folder of its own")
    parser.add_argument("design", nargs="?", help="netlist (.v) or database (.odb)")
    args = parser.parse_args()
    global WORK
    if args.work:
        WORK = pathlib.Path(args.work).resolve()

    if args.design:
        path = pathlib.Path(args.design)
    else:
        found = [RESULTS / name for name in STAGES if (RESULTS / name).exists()]
        if not found:
            return verdict(False, f"no netlist or database under {RESULTS}")
        path = found[0]
    if not path.exists():
        return verdict(False, f"{path} not found")
    print(f"design     {path}")

    # Masters
    try:
        masters = database_masters(path) if path.suffix == ".odb" else netlist_masters(path)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        return verdict(False, str(error))

    counts = collections.Counter()
    excluded = collections.Counter()
    other = collections.Counter()
    for master in masters:
        if EXCLUDED.match(master):
            excluded[re.match(r"^[A-Z]+", master).group(0)] += 1
            continue
        if MACRO.match(master):
            excluded["macro"] += 1
            continue
        match = THRESHOLD.search(master)
        if match:
            counts[match.group(1)] += 1
        else:
            other[master] += 1

    # Report
    total = sum(counts.values()) + sum(other.values())
    if total == 0:
        return verdict(False, f"no standard cell found in {path}")
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    for key in ("L", "R", "SL"):
        print(f"{names[key]:<10} {counts[key]:>8}  {100.0 * counts[key] / total:6.2f}%")
    for master, count in sorted(other.items()):
        print(f"{'other':<10} {count:>8}  {master}")
    skipped = ", ".join(f"{name} {count}" for name, count in sorted(excluded.items())) or "none"
    print(f"excluded   {skipped} (tap, fill, decap and macros)")

    share = 100.0 * counts["SL"] / total
    text = f"SLVT {counts['SL']} of {total} cells = {share:.2f}% (limit {LIMIT_PERCENT:.0f}%)"
    return verdict(share <= LIMIT_PERCENT, text)


if __name__ == "__main__":
    sys.exit(main())
