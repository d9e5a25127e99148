# ------------------------------------------------------------------------------
# drc_draws.py  Runs further seeded draws of the sign-off command's drc check
# ------------------------------------------------------------------------------
#
# Run with the klayout module's interpreter from a checkout whose build folder
# holds the final database that the configuration names:
#     $PYTHON_EXE runs/probes/drc_draws.py --config signoff/NAME.toml \
#         --def FINAL.def --out ROOT --seeds FIRST-LAST [--want new|W,W..] \
#         [--parallel P] [--jobs J] [--stop-after K] [--done NAME=FOLDER ...]
#
# Each seed starts "signoff run CONFIG --only drc --seed N -j J --out ROOT/sN".
# Once the draw has written all of its clips (the die's windows of 10 um, on
# 36 of them or a fifth, whichever is more), drc_windows.py maps them to the
# grid. With --want new the draw runs to its end if it holds a window that no
# finished or running draw holds; with --want W,W.. if it holds one of those
# windows. Any other draw is stopped (its process group killed) and its folder
# removed: it checked nothing and counts as screened only. A draw that runs to
# its end counts only with the sign-off command's verdict line PASS or FAIL
# for drc, read from its log; its clips and its copy of the layout are then
# deleted to spare the disk, and its log, report.json and drc/violations.txt
# kept. --stop-after K ends the seeds after K screened seeds in a row that
# added nothing. --done names draws that ran before, by their drc folders
# (clips kept) or by a file of their windows (NAME=@FILE, one line of numbers).
# The summary goes to ROOT/draws.txt.

import argparse
import math
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows as probe  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--seeds", required=True)
parser.add_argument("--want", default="new")
parser.add_argument("--parallel", type=int, default=3)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--stop-after", type=int, default=0)
parser.add_argument("--done", nargs="*", default=[])
arguments = parser.parse_args()

probe.set_die(*probe.die_of(arguments.def_path))
WINDOWS = probe.WINDOWS
CLIPS = max(36, math.ceil(WINDOWS / 5)) if WINDOWS > 36 else WINDOWS
wanted = None if arguments.want == "new" else {int(w) for w in arguments.want.split(",")}
os.makedirs(arguments.out, exist_ok=True)
summary = open(os.path.join(arguments.out, "draws.txt"), "a")


def say(line):
    print(line, flush=True)
    summary.write(line + "\n")
    summary.flush()


def map_folder(folder):
    clips = [os.path.join(folder, name) for name in os.listdir(folder)
             if re.fullmatch(r"window\d+\.gds", name)]
    windows = sorted(probe.window_of(path) for path in clips)
    if len(set(windows)) != len(windows):
        raise SystemExit(f"{folder}: two clips map to one window")
    return windows


checked = set()
for entry in arguments.done:
    name, source = entry.split("=", 1)
    if source.startswith("@"):
        windows = [int(w) for w in open(source[1:]).read().split()]
    else:
        windows = map_folder(source)
    checked |= set(windows)
    say(f"done     {name:8} {len(windows):3} windows, {len(checked):3} in all")

first, last = (int(x) for x in arguments.seeds.split("-"))
seeds = list(range(first, last + 1))
running = {}        # seed -> [process, folder, state, windows, start]
claimed = set()
idle_run = 0
full = 0
screened = 0


def start(seed):
    folder = os.path.join(arguments.out, f"s{seed}")
    subprocess.run(["rm", "-rf", folder], check=True)
    log = open(folder + ".log", "w")
    process = subprocess.Popen(
        ["signoff", "run", arguments.config, "--only", "drc", "--seed", str(seed),
         "-j", str(arguments.jobs), "--out", folder],
        stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    running[seed] = [process, folder, "clipping", None, time.time()]


def stop(process, folder):
    # The deck's KLayout runs leave the draw's process group, so they are
    # found by the folder on their command lines.
    os.killpg(process.pid, signal.SIGKILL)
    process.wait()
    subprocess.run(["pkill", "-9", "-f", folder + "/"], check=False)


def clips_written(folder):
    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        return False
    names = os.listdir(drc)
    started = any(name.endswith(".log.cmd") for name in names)
    count = sum(1 for name in names if re.fullmatch(r"window\d+\.gds", name))
    return started and count == CLIPS


def verdict(seed, folder):
    text = open(folder + ".log").read()
    match = re.search(r"^(PASS|FAIL)\s+drc\s+(.*)$", text, re.M)
    if not match:
        return None, text[-400:]
    return match.group(1), match.group(0)


while seeds or running:
    while seeds and len(running) < arguments.parallel:
        start(seeds.pop(0))
    time.sleep(5)
    for seed in list(running):
        process, folder, state, windows, begun = running[seed]
        code = process.poll()
        if state == "clipping":
            if clips_written(folder):
                windows = map_folder(os.path.join(folder, "drc"))
                if wanted is None:
                    keep = set(windows) - checked - claimed
                else:
                    keep = set(windows) & wanted - checked - claimed
                if keep:
                    running[seed][2:4] = ["checking", windows]
                    claimed.update(keep)
                    say(f"start    s{seed:<7} {len(windows):3} windows, wanted {sorted(keep)}")
                else:
                    stop(process, folder)
                    subprocess.run(["rm", "-rf", folder, folder + ".log"], check=True)
                    del running[seed]
                    screened += 1
                    idle_run += 1
                    say(f"screened s{seed:<7} nothing wanted ({idle_run} in a row)")
                    if arguments.stop_after and idle_run >= arguments.stop_after:
                        seeds = []
            elif code is not None:
                say(f"ERROR    s{seed:<7} ended before its clips were written (exit {code})")
                del running[seed]
                seeds = []
        elif code is not None:
            result, line = verdict(seed, folder)
            del running[seed]
            if result is None:
                say(f"ERROR    s{seed:<7} no drc verdict in the log: {line!r}")
                seeds = []
                continue
            full += 1
            new = set(windows) - checked
            checked |= set(windows)
            idle_run = 0
            say(f"{result:8} s{seed:<7} {len(windows):3} windows, {len(new):3} new, "
                f"{len(checked):3} in all, {time.time() - begun:.0f} s: "
                + " ".join(str(w) for w in windows))
            subprocess.run(["bash", "-c",
                            f"rm -f {folder}/drc/window*.gds {folder}/layout/final.*"], check=True)
            if result != "PASS":
                say(f"         {line}")

say(f"full draws {full}, screened {screened}; checked {len(checked)} of {WINDOWS}")
