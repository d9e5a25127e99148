#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sic_spectral_check.py  Spectral engine unit test against the model
# ------------------------------------------------------------------------------

import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from hakodate_sic.arith import to_unsigned              # noqa: E402
from hakodate_sic.transform import forward, inverse    # noqa: E402

# RTL names the folder that the units are read from, so that a patched copy can run
UNITS = os.environ.get("RTL", "rtl")

SOURCES = ["tb/unit/sic_spectral_tb.sv"] + [os.path.join(UNITS, name) for name in (
    "sic_spectral.sv",
    "sic_fft_sequencer.sv",
    "sic_butterfly_address.sv",
    "sic_butterfly.sv",
    "sic_product_sum.sv",
    "sic_bank_map.sv",
    "sic_workspace.sv",
    "sic_pair_map.sv",
    "sic_twiddle_rom.sv",
    "sic_regfile_128x64.sv",
)] + ["macros/fakeregfile_128x64.v"]

# Cycle counts from the start pulse: the first butterfly issues 2 cycles
# later, and the done pulse comes 12 cycles after the last one. The eight
# forward passes after the first never stall.
FORWARD_HEAD   = 2
FORWARD_TAIL   = 2048 + 12
INVERSE_CYCLES = 2 + 1151 + 12


# ==============================================================================
# Addressing, written from the specification
# ==============================================================================

def pair_addresses(slot):
    even = 2 * slot
    if even == 0:
        return 0, 1
    high = even.bit_length() - 1
    return even, even ^ ((1 << high) - 1)


def pack(value):
    return (to_unsigned(value[0], 16) << 16) | to_unsigned(value[1], 16)


# ==============================================================================
# Stimulus
# ==============================================================================

def random_samples(rng, kind):
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
    if kind == "extreme":
        values = (-32768, 32767, 0, -1, 1)
        return [(rng.choice(values), rng.choice(values)) for _ in range(512)]
    if kind == "small":
        return [(rng.randint(-100, 100), rng.randint(-100, 100)) for _ in range(512)]
    if kind == "tone":
        k = rng.randrange(512)
        amplitude = rng.randint(1000, 30000)
        phase = rng.random() * 2 * math.pi
        return [(round(amplitude * math.cos(2 * math.pi * k * n / 512 + phase)) + rng.randint(-50, 50),
                 round(amplitude * math.sin(2 * math.pi * k * n / 512 + phase)) + rng.randint(-50, 50))
                for n in range(512)]
    if kind == "padded":
        samples = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(512)]
        real = rng.randint(1, 384)
        return [(0, 0) if n < 128 or n >= 128 + real else samples[n] for n in range(512)]
    raise ValueError(kind)


KINDS = ("full", "extreme", "small", "tone", "padded")
MASKS = (0x1FF, 0x000, 0x155, 0x0AA, 0x00F, 0x1F0)


def make_case(rng, blocks, busy, gap):
    cases = []
    for n in range(blocks):
        kind = KINDS[n % len(KINDS)]
        y = random_samples(rng, kind)
        x = random_samples(rng, KINDS[(n + 2) % len(KINDS)])
        forward_mask = MASKS[n % len(MASKS)] if n < len(MASKS) else rng.randrange(512)
        inverse_mask = MASKS[(n + 3) % len(MASKS)] if n < len(MASKS) else rng.randrange(512)
        # Cleaned spectrum from the forward result or from random words
        if n % 3 == 2:
            cleaned = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
        elif n % 3 == 1:
            cleaned = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(512)]
        else:
            cleaned = None
        cases.append({
            "y": y, "x": x, "forward_mask": forward_mask, "inverse_mask": inverse_mask,
            "cleaned": cleaned, "busy": busy if n % 4 else min(90, 3 * busy), "gap": gap,
        })
    return cases


def write_stimulus(cases, directory):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "control.hex"), "w") as control, \
         open(os.path.join(directory, "staging.hex"), "w") as staging, \
         open(os.path.join(directory, "spectrum.hex"), "w") as spectrum:
        for case in cases:
            word = (case["busy"] << 56) | (case["gap"] << 48) | (case["forward_mask"] << 32) | case["inverse_mask"]
            control.write(f"{word:016x}\n")
            for n in range(512):
                staging.write(f"{(pack(case['y'][n]) << 32) | pack(case['x'][n]):016x}\n")
            case["spectrum_y"] = forward(case["y"], case["forward_mask"])
            case["spectrum_x"] = forward(case["x"], case["forward_mask"])
            if case["cleaned"] is None:
                case["cleaned"] = list(case["spectrum_y"])
            for slot in range(256):
                k, m = pair_addresses(slot)
                spectrum.write(f"{(pack(case['cleaned'][k]) << 32) | pack(case['cleaned'][m]):016x}\n")
            case["samples"] = inverse(case["cleaned"], case["inverse_mask"])


# ==============================================================================
# Build, run and compare
# ==============================================================================

def build(simulator, work, jobs):
    sources = [os.path.join(ROOT, name) for name in SOURCES]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-DECLFILENAME",
                   "-Wno-UNUSEDSIGNAL", "--top-module", "sic_spectral_tb", "-Mdir", os.path.join(work, "obj"),
                   "-j", str(jobs)] + sources
    else:
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "sic_spectral_tb",
                   "-o", os.path.join(work, "sic_spectral_tb.vvp")] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("build failed")


def hex_word(text):
    if any(c in text for c in "xXzZ"):
        raise ValueError(f"unknown bits in {text}")
    return int(text, 16)


def compare(cases, path):
    failures = []
    seen_pairs = {}
    seen_readback = {}
    seen_drain = {}
    summary = None
    timing = {}
    with open(path) as results:
        lines = results.readlines()
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "error":
                failures.append(line.strip())
            elif fields[0] in ("pair", "readback"):
                seen = seen_pairs if fields[0] == "pair" else seen_readback
                seen[(int(fields[1]), int(fields[2]))] = (hex_word(fields[3]), hex_word(fields[4]))
            elif fields[0] == "drain":
                seen_drain[(int(fields[1]), int(fields[2]))] = hex_word(fields[3])
            elif fields[0] in ("forward", "inverse"):
                timing[(fields[0], int(fields[1]))] = [int(v) for v in fields[2:]]
            elif fields[0] == "summary":
                summary = [int(v) for v in fields[1:]]
        except ValueError as error:
            failures.append(f"{line.strip()}: {error}")
    blocks = len(cases)
    if summary is None:
        return ["the bench ended without its summary line"]
    if summary[:5] != [blocks, blocks, blocks, 512 * blocks, 256 * blocks]:
        failures.append(f"summary {summary} (blocks, forward pulses, inverse pulses, pair reads, drain reads)")
    for n, case in enumerate(cases):
        # forward result read back through the per-bin port
        for slot in range(256):
            if (n, slot) not in seen_pairs:
                failures.append(f"block {n} slot {slot} not read")
                continue
            for address, word in zip(pair_addresses(slot), seen_pairs[(n, slot)]):
                expected = (pack(case["spectrum_y"][address]) << 32) | pack(case["spectrum_x"][address])
                if word != expected:
                    failures.append(f"block {n} forward address {address}: {word:016x} expected {expected:016x}")
        # per-bin writes replace Y and keep X
        for slot in range(256):
            if (n, slot) not in seen_readback:
                failures.append(f"block {n} slot {slot} not read back")
                continue
            for address, word in zip(pair_addresses(slot), seen_readback[(n, slot)]):
                expected = (pack(case["cleaned"][address]) << 32) | pack(case["spectrum_x"][address])
                if word != expected:
                    failures.append(f"block {n} written address {address}: {word:016x} expected {expected:016x}")
        # inverse result read back through the drain port
        for pair in range(256):
            if (n, pair) not in seen_drain:
                failures.append(f"block {n} drain pair {pair} not read")
                continue
            word = seen_drain[(n, pair)]
            expected = (pack(case["samples"][2 * pair]) << 32) | pack(case["samples"][2 * pair + 1])
            if word != expected:
                failures.append(f"block {n} inverse pair {pair}: {word:016x} expected {expected:016x}")
        # cycle counts
        forward_timing = timing.get(("forward", n))
        inverse_timing = timing.get(("inverse", n))
        if forward_timing is None or inverse_timing is None:
            failures.append(f"block {n} missing done pulse")
            continue
        reads, first, last, done, busy_before, busy_between = forward_timing
        if reads != 256:
            failures.append(f"block {n} {reads} staging reads")
        if last - first != 255 + busy_between:
            failures.append(f"block {n} first pass took {last - first + 1} cycles with {busy_between} busy")
        if not FORWARD_HEAD <= first <= FORWARD_HEAD + busy_before:
            failures.append(f"block {n} first staging read {first} cycles after the start")
        if done - last != FORWARD_TAIL:
            failures.append(f"block {n} done {done - last} cycles after the last staging read")
        if inverse_timing[0] != INVERSE_CYCLES:
            failures.append(f"block {n} inverse took {inverse_timing[0]} cycles")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Runs the spectral engine bench and compares it with the model")
    parser.add_argument("--blocks", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--busy", type=int, default=10, help="staging busy percent in pass 0")
    parser.add_argument("--gap", type=int, default=20, help="idle percent on the per-bin and drain ports")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "spectral"), help="build folder")
    parser.add_argument("--build-jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)

    rng = random.Random(arguments.seed)
    cases = make_case(rng, arguments.blocks, arguments.busy, arguments.gap)
    directory = os.path.join(work, f"case_{arguments.seed}")
    write_stimulus(cases, directory)
    if not arguments.no_build:
        build(arguments.simulator, work, arguments.build_jobs)
    result_path = os.path.join(directory, f"result_{arguments.simulator}.txt")
    if arguments.simulator == "verilator":
        command = [os.path.join(work, "obj", "Vsic_spectral_tb")]
    else:
        command = ["vvp", "-n", os.path.join(work, "sic_spectral_tb.vvp")]
    run = subprocess.run(command + [f"+stimulus={directory}", f"+result={result_path}",
                                    f"+blocks={arguments.blocks}", f"+seed={arguments.seed}"],
                         capture_output=True, text=True, timeout=3600)
    if run.returncode != 0:
        sys.stderr.write(run.stdout + run.stderr)
        print("FAIL: simulation ended with an error")
        return 1
    failures = compare(cases, result_path)
    for line in failures[:20]:
        print(line)
    if failures:
        print(f"FAIL: {len(failures)} mismatches in {arguments.blocks} blocks "
              f"(seed {arguments.seed}, {arguments.simulator})")
        return 1
    print(f"PASS: {arguments.blocks} blocks, seed {arguments.seed}, {arguments.simulator}, "
          "forward and inverse bit-exact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
