#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# ------------------------------------------------------------------------------

import argparse
import collections
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts/scan_shift_tb.v"
CHAINS = 16
EXTRA_CYCLES = 10

sys.path.insert(0, str(ROOT / "scripts"))
import reset_xcheck  # noqa: E402


def verdict(passed, text):
    print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


def read_chains(path):
    chains = collections.defaultdict(list)
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split("\t")
        if int(position) != len(chains[int(chain)]):
            raise ValueError(f"{path} lists chain {chain} out of order at position {position}")
        chains[int(chain)].append(name.replace("\\", ""))
    return chains


def write_netlist(odb, target):
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\n")
    run = subprocess.run(["openroad", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or not target.exists():
        raise RuntimeError(f"openroad could not write the netlist: {(run.stdout + run.stderr)[-300:]}")


def swap_scan_inputs(text, first, second):
    """Fault injection: the SI nets of two flops trade places."""
    nets = []
    spans = []
    for name in (first, second):
        match = re.search(r"\\" + re.escape(name) + r" \s*\((?:[^;]*?)\.SI\(([^)]*)\)", text)
        if not match:
            raise ValueError(f"no scan flop {name} in the netlist")
        nets.append(match.group(1))
        spans.append(match.span(1))
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]
    return text


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist")
    parser.add_argument("--odb", default="build/scan/3_place_stitched.odb",
                        help="stitched database, written out as the netlist")
    parser.add_argument("--netlist", help="stitched netlist instead of the database")
    parser.add_argument("--chains", default="build/scan/scan_chains.tsv",
                        help="chain order written by the stitching")
    parser.add_argument("--work", default="build/scan/shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap-si", nargs=2, metavar="CHAIN:POSITION",
                        help="fault injection: swap the scan inputs of two flops")
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Chain order and netlist
    try:
        chains = read_chains(ROOT / args.chains)
    except (OSError, ValueError) as error:
        return verdict(False, f"no chain order: {error}")
    if sorted(chains) != list(range(CHAINS)):
        return verdict(False, f"chain order lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    try:
        if args.netlist:
            netlist = (ROOT / args.netlist).resolve()
            text = netlist.read_text()
        else:
            netlist = work / "netlist.v"
            write_netlist((ROOT / args.odb).resolve(), netlist)
            text = netlist.read_text()
        if args.swap_si:
            names = []
            for item in args.swap_si:
                chain, position = (int(field) for field in item.split(":"))
                names.append(chains[chain][position])
            text = swap_scan_inputs(text, *names)
            netlist = work / "netlist_fault.v"
            netlist.write_text(text)
            print(f"fault      SI of {names[0]} and {names[1]} swapped")
        reset_xcheck.cell_models(work / "cells.v")
    except (OSError, RuntimeError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
        return verdict(False, str(error))

    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    listed = sum(len(names) for names in chains.values())
    if scan_flops != listed:
        return verdict(False, f"the netlist has {scan_flops} scan flops, the chain order {listed}")

    # Pattern and flop probes
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    (work / "pattern.hex").write_text(
        "".join("%04x\n" % sum(bit << chain for chain, bit in enumerate(word)) for word in pattern))
    probes = ["// Generated by scripts/scan_shift.py", "task report_flops;", "  begin"]
    for chain in range(CHAINS):
        for position, name in enumerate(chains[chain]):
            probes.append(f'    $display("FLOP {chain} {position} %b", dut.\\{name} .QN);')
    probes += ["  end", "endtask"]
    (work / "flops.vh").write_text("\n".join(probes) + "\n")

    # Compile and simulate
    macros = sorted(str(path) for path in (ROOT / "macros").glob("*.v"))
    image = work / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gno-assertions", "-s", "scan_shift_tb", f"-I{work}",
               "-o", str(image), str(BENCH), str(netlist), str(work / "cells.v"), *macros]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0 or not image.exists():
            return verdict(False, f"iverilog failed (see {work / 'compile.log'})")
        run = subprocess.run(["vvp", "-n", str(image), f"+cycles={cycles}"], capture_output=True,
                             text=True, timeout=3600, cwd=work)
    except (OSError, subprocess.TimeoutExpired) as error:
        return verdict(False, f"simulation did not run: {error}")
    output = run.stdout + run.stderr
    (work / "simulation.log").write_text(output)
    if "DONE" not in output:
        return verdict(False, f"simulation ended early (see {work / 'simulation.log'})")

    samples = {}
    states = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"]:
            samples[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["FLOP"]:
            states[(int(fields[1]), int(fields[2]))] = fields[3]

    # Checks
    # After edge k the chain's output holds the bit applied before edge
    # k - length + 1, inverted once for each flop. The sample before edge c
    # therefore shows bit c - length. Flop j holds bit cycles - 1 - j behind
    # j + 1 inversions.
    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'output':>8} {'port bits':>10} {'flop errors':>12}")
    for chain, length in enumerate(lengths):
        inverted = length % 2
        compared = 0
        port_errors = 0
        for cycle in range(length, cycles + 1):
            expected = str(pattern[cycle - length][chain] ^ inverted)
            compared += 1
            port_errors += samples.get(cycle, "x" * CHAINS)[chain] != expected
        flop_errors = 0
        for position in range(length):
            expected = str(pattern[cycles - 1 - position][chain] ^ ((position + 1) % 2))
            flop_errors += states.get((chain, position)) != expected
        good = port_errors == 0 and flop_errors == 0
        failed += not good
        print(f"{chain:>5} {length:>6} {('inverted' if inverted else 'plain'):>8} {compared - port_errors:>4} of {compared:<3}"
              f" {flop_errors:>12}  {'ok' if good else 'WRONG'}")

    summary = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles"
    if failed:
        return verdict(False, f"{failed} of {CHAINS} chains do not shift the pattern ({summary})")
    return verdict(True, f"every flop at its place and every scan_out exact ({summary})")


if __name__ == "__main__":
    sys.exit(main())
