#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_gating.py  Share of flops behind integrated clock gates
# ------------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/hakodate_sic/base"
WORK = ROOT / "build/checks/gating"
STAGES = ["1_2_yosys.v", "1_synth.v", "2_floorplan.odb", "3_place.odb",
          "4_cts.odb", "5_route.odb", "6_final.odb"]

TARGET_PERCENT = 90.0
UNGATED_UNIT = "u_downlink"
CLOCK_PORTS = ("clk", "pclk")

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}


def verdict(passed, text):
    print(f"GATING {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


# ==============================================================================
# Readers
# ==============================================================================

def clean(name):
    return re.sub(r"\s+", " ", name).strip()


def split_concat(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def read_netlist(path):
    """Instances as (name, master, {pin: net}), net aliases and input ports."""
    text = re.sub(r"\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    aliases = []
    inputs = set()
    for statement in re.split(r";", text):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("endmodule", "wire", "output", "inout", "reg"):
            continue
        if head == "input":
            for name in re.sub(r"^input\s*(\[[^\]]*\])?", "", statement).split(","):
                inputs.add(clean(name))
            continue
        if head == "module":
            for port in re.finditer(r"\binput\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", statement):
                inputs.add(clean(port.group(1)))
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_parts = split_concat(left)
            right_parts = split_concat(right)
            if len(left_parts) == len(right_parts):
                aliases.extend(zip(left_parts, right_parts))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            if pin.group(2).strip() and "{" not in pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances.append((name.lstrip("\\"), master, pins))
    return instances, aliases, inputs, None


def read_database(path):
    WORK.mkdir(parents=True, exist_ok=True)
    listing = WORK / "connections.txt"
    script = WORK / "connections.tcl"
    script.write_text(
        f"read_db {{{path}}}\n"
        f"set out [open {{{listing}}} w]\n"
        "set block [ord::get_db_block]\n"
        "foreach inst [$block getInsts] {\n"
        "  puts $out \"I [$inst getName] [[$inst getMaster] getName]\"\n"
        "  foreach iterm [$inst getITerms] {\n"
        "    set net [$iterm getNet]\n"
        "    if {$net eq \"NULL\"} { continue }\n"
        "    puts $out \"P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]\"\n"
        "  }\n"
        "}\n"
        "foreach bterm [$block getBTerms] {\n"
        "  puts $out \"B [$bterm getIoType] [[$bterm getNet] getName]\"\n"
        "}\n"
        "close $out\n")
    log = WORK / "connections.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not listing.exists():
        raise RuntimeError(f"openroad could not read {path} (see {log})")

    # OpenDB escapes brackets and dots in flattened names
    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    instances = []
    inputs = set()
    outputs = set()
    for line in listing.read_text().splitlines():
        fields = line.split(" ")
        if fields[0] == "I":
            instances.append((unescape(fields[1]), fields[2], {}))
        elif fields[0] == "P":
            instances[-1][2][fields[1]] = unescape(fields[3])
            if fields[2] == "OUTPUT":
                outputs.add((len(instances) - 1, fields[1]))
        elif fields[0] == "B" and fields[1] == "INPUT":
            inputs.add(unescape(fields[2]))
    return instances, [], inputs, outputs


# ==============================================================================
# Clock tracing
# ==============================================================================

def build_drivers(instances, aliases, outputs):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    drivers = {}
    for index, (name, master, pins) in enumerate(instances):
        for pin, net in pins.items():
            is_output = (index, pin) in outputs if outputs is not None else pin in OUTPUT_PINS
            if is_output:
                drivers[find(net)] = index
    return find, drivers


def trace_clock(net, instances, find, drivers, inputs):
    """Walks from a clock pin to its port: returns (root, gates on the way)."""
    gates = []
    for _ in range(200):
        root = find(net)
        if root in inputs or net in inputs:
            return (net if net in inputs else root), gates
        index = drivers.get(root)
        if index is None:
            return "undriven", gates
        name, master, pins = instances[index]
        if GATE.match(master):
            gates.append(name)
            net = pins.get("CLK", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        else:
            return f"driven by {master}", gates
    return "loop", gates


def unit_of(name):
    first = name.split(".", 1)[0]
    if first.startswith("u_") and "." in name:
        return first
    return "(unnamed)" if name.startswith("_") else "top"


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates")
    parser.add_argument("--work", help="work folder (default build/checks/gating); give each run "
                        "that may run beside another a folder of its own")
    parser.add_argument("design", nargs="?", help="synthesized netlist (.v) or database (.odb)")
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

    try:
        reader = read_database if path.suffix == ".odb" else read_netlist
        instances, aliases, inputs, outputs = reader(path)
    except (RuntimeError, subprocess.TimeoutExpired, ValueError) as error:
        return verdict(False, str(error))
    find, drivers = build_drivers(instances, aliases, outputs)

    # Every flop, its unit, domain and gate depth
    units = collections.defaultdict(collections.Counter)
    roots = collections.Counter()
    latches = 0
    for name, master, pins in instances:
        if LATCH.match(master):
            latches += 1
        if not FLOP.match(master):
            continue
        unit = unit_of(name)
        if "CLK" not in pins:
            root, gates = "unconnected", []
        else:
            root, gates = trace_clock(pins["CLK"], instances, find, drivers, inputs)
        units[unit]["flops"] += 1
        units[unit][root] += 1
        units[unit]["gated"] += bool(gates)
        units[unit]["nested"] += len(gates) > 1
        roots[root] += 1

    total = sum(counter["flops"] for counter in units.values())
    if total == 0:
        return verdict(False, f"no flop found in {path}")

    # Per-unit table
    print(f"\n{'unit':<20} {'flops':>7} {'gated':>7} {'share':>8} {'two gates':>10}  clocks")
    for unit in sorted(units):
        counter = units[unit]
        share = 100.0 * counter["gated"] / counter["flops"]
        clocks = ", ".join(f"{root} {counter[root]}" for root in sorted(counter)
                           if root not in ("flops", "gated", "nested"))
        print(f"{unit:<20} {counter['flops']:>7} {counter['gated']:>7} {share:7.2f}% "
              f"{counter['nested']:>10}  {clocks}")

    unresolved = {root: count for root, count in roots.items() if root not in CLOCK_PORTS}
    if unresolved:
        print("\nclock pins not traced to a clock port (counted as ungated):")
        for root, count in sorted(unresolved.items()):
            print(f"  {count:>7}  {root}")
    if latches:
        print(f"\n{latches} latches not counted as flops")

    # Totals
    gated = sum(counter["gated"] for counter in units.values())
    bus = units.get(UNGATED_UNIT, collections.Counter())
    rest_total = total - bus["flops"]
    rest_gated = gated - bus["gated"]
    share = 100.0 * gated / total
    print(f"\nall flops            {gated} of {total} gated = {share:.2f}%")
    if rest_total:
        print(f"without {UNGATED_UNIT:<12} {rest_gated} of {rest_total} gated = "
              f"{100.0 * rest_gated / rest_total:.2f}% ({bus['flops']} bus flops, ungated by design)")
    print(f"The target counts every flop, the {UNGATED_UNIT} stages included.")

    text = f"{share:.2f}% of {total} flops behind a clock gate (target {TARGET_PERCENT:.0f}%)"
    return verdict(share >= TARGET_PERCENT, text)


if __name__ == "__main__":
    sys.exit(main())
