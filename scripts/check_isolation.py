#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_isolation.py  Operand isolation of every multiplier
# ------------------------------------------------------------------------------

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORK = ROOT / "build/checks/isolation"

# The Booth multipliers are written out gate by gate, so synthesis sees no
# $mul in them. Such a multiplier is found by its module name, and its
# operands are whatever feeds its carry-save tree and final adder (every XOR,
# add or subtract wider than one bit in the module), traced back to registers.
MULTIPLIER_NAME = re.compile(r"multipl|product")
TREE_CELLS = {"$xor", "$xnor", "$add", "$sub"}
QUALIFIER = re.compile(r"valid|enable")

ENABLED = {"$dffe", "$adffe", "$aldffe", "$sdffe", "$sdffce", "$dffsre"}
FREE_RUNNING = {"$dff", "$adff", "$aldff", "$sdff", "$dffsr", "$ff", "$dlatch", "$adlatch",
                "$dlatchsr"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$mux", "$bwmux"}
MACRO_ENABLE = {"fakeram_256x64": "ce_in", "fakeram_256x128": "ce_in",
                "fakeregfile_128x64": None}


def verdict(passed, text):
    print(f"ISOLATION {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


# ==============================================================================
# Elaboration
# ==============================================================================

def elaborate(sources, top):
    WORK.mkdir(parents=True, exist_ok=True)
    netlist = WORK / f"{top}.json"
    macros = " ".join(str(path) for path in sorted((ROOT / "macros").glob("*.v")))
    script = WORK / "elaborate.ys"
    script.write_text(
        f"read_verilog -lib {macros}\n"
        "read_verilog -lib <<EOT\n"
        "module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\n"
        "endmodule\n"
        "EOT\n"
        f"read_slang --keep-hierarchy --no-implicit-memories --top {top} "
        + " ".join(str(path) for path in sources) + "\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "opt\n"
        "flatten -scopename\n"
        "opt_clean\n"
        f"write_json {netlist}\n")
    log = WORK / "elaborate.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=1200)
    if result.returncode != 0 or not netlist.exists():
        errors = [line for line in log.read_text().splitlines() if "rror" in line][:5]
        raise RuntimeError("yosys could not elaborate the RTL: " + " | ".join(errors))
    return json.loads(netlist.read_text())["modules"][top]


# ==============================================================================
# Netlist graph
# ==============================================================================

class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port, index)

        self.inputs = set()
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

        # A bit is named after its shortest public signal, a register bit
        # after the signal that it drives whole
        self.aliases = collections.defaultdict(list)
        self.signals = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            self.signals[name] = net["bits"]
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.aliases[bit].append(name)

        self.scopes = {name: cell["attributes"].get("module", "").split("$")[0]
                       for name, cell in self.cells.items() if cell["type"] == "$scopeinfo"}

    def name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        names = self.aliases.get(bit)
        if not names:
            return f"net {bit}"
        return min(names, key=lambda name: (name.count("."), len(name), name))

    def register_name(self, bit):
        def registered(name):
            bits = self.signals[name]
            driven = sum(1 for other in bits if isinstance(other, int) and other in self.drivers
                         and self.cells[self.drivers[other][0]]["type"] in ENABLED | FREE_RUNNING)
            return driven / len(bits)
        names = self.aliases.get(bit)
        if not names:
            return f"net {bit}"
        return min(names, key=lambda name: (-registered(name), name.count("."), len(name), name))

    def constant(self, bits):
        return all(isinstance(bit, str) for bit in bits)

    def gate_signal(self, cell):
        """The valid of an AND or a hold mux in front of an operand, if any."""
        kind = cell["type"]
        ports = cell["connections"]
        candidates = []
        if kind == "$and" and len(ports["Y"]) > 1:
            for port in ("A", "B"):
                signals = {bit for bit in ports[port] if isinstance(bit, int)}
                if len(signals) == 1:
                    candidates.append(signals.pop())
        if kind == "$mux" and (self.constant(ports["A"]) or self.constant(ports["B"])):
            candidates.append(ports["S"][0])

        # Booth selects have the same form, so only a qualifier by name counts
        for bit in candidates:
            for name in self.aliases.get(bit, []):
                if QUALIFIER.search(name.rsplit(".", 1)[-1]):
                    return bit
        return None

    def trace(self, bits):
        """Sources of a set of bits: {(good, kind, label): bit count}."""
        sources = collections.Counter()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str):
                sources[(True, "constant", "")] += 1
                continue
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                sources[(False, "input port", self.name(bit))] += 1
                continue
            if bit not in self.drivers:
                sources[(False, "undriven", self.name(bit))] += 1
                continue
            name, port, index = self.drivers[bit]
            cell = self.cells[name]
            kind = cell["type"]
            ports = cell["connections"]

            if kind in ENABLED:
                enable = ports["EN"]
                if self.constant(enable):
                    sources[(False, "register with constant enable", self.register_name(bit))] += 1
                else:
                    label = f"{self.register_name(bit)} (enable {self.name(enable[0])})"
                    sources[(True, "register with enable", label)] += 1
            elif kind in FREE_RUNNING:
                label = self.register_name(bit)
                clock = self.drivers.get(ports.get("CLK", ["x"])[0])
                if clock and self.cells[clock[0]]["type"].startswith("ICG"):
                    label += f" (unit clock from {clock[0]})"
                sources[(False, "register without enable", label)] += 1
            elif kind in ("$memrd", "$memrd_v2"):
                clocked = int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2)
                if clocked and not self.constant(ports["EN"]):
                    label = f"{self.name(bit)} (enable {self.name(ports['EN'][0])})"
                    sources[(True, "memory read register", label)] += 1
                elif clocked:
                    sources[(False, "memory read without enable", self.name(bit))] += 1
                else:
                    stack.extend(ports["ADDR"])
            elif kind in MACRO_ENABLE:
                enable = MACRO_ENABLE[kind]
                if enable and not self.constant(ports[enable]):
                    label = f"{self.name(bit)} (enable {self.name(ports[enable][0])})"
                    sources[(True, "SRAM read data", label)] += 1
                else:
                    sources[(False, "SRAM read data without enable", self.name(bit))] += 1
            elif kind.startswith("$") and kind != "$scopeinfo":
                gate = self.gate_signal(cell)
                if gate is not None:
                    sources[(True, f"{kind[1:]} with valid", self.name(gate))] += 1
                    continue
                width = len(ports.get("Y", []))
                for input_port, input_bits in ports.items():
                    if cell["port_directions"].get(input_port) != "input":
                        continue
                    if kind in BITWISE and input_port != "S" and len(input_bits) == width:
                        stack.append(input_bits[index])
                    else:
                        stack.extend(input_bits)
            else:
                sources[(False, f"driven by {kind}", self.name(bit))] += 1
        return sources


# ==============================================================================
# Multipliers
# ==============================================================================

def multipliers(design):
    """(instance, kind, start bits) for every multiplier."""
    found = []
    for name, cell in sorted(design.cells.items()):
        if cell["type"] == "$mul":
            scope = cell["attributes"].get("scopename", "").replace(" ", ".")
            source = cell["attributes"].get("src", name).split("/")[-1]
            found.append((f"{scope} {source}".strip(), "$mul",
                          cell["connections"]["A"] + cell["connections"]["B"]))

    trees = collections.defaultdict(list)
    for cell in design.cells.values():
        scope = cell["attributes"].get("scopename", "").replace(" ", ".")
        if cell["type"] in TREE_CELLS and len(cell["connections"]["Y"]) > 1:
            for port in ("A", "B"):
                trees[scope].extend(cell["connections"][port])
    for scope, module in sorted(design.scopes.items()):
        if MULTIPLIER_NAME.search(module):
            found.append((scope, module, trees.get(scope, [])))
    return found


def main():
    parser = argparse.ArgumentParser(description="Operand isolation of every multiplier")
    parser.add_argument("sources", nargs="*", help="SystemVerilog sources (default rtl/*.sv)")
    parser.add_argument("--top", default="hakodate_sic")
    args = parser.parse_args()

    sources = [pathlib.Path(path).resolve() for path in args.sources] or \
        sorted((ROOT / "rtl").glob("*.sv"))
    if not sources:
        return verdict(False, "no RTL source found")
    try:
        design = Design(elaborate(sources, args.top))
    except (RuntimeError, subprocess.TimeoutExpired, KeyError) as error:
        return verdict(False, str(error))

    found = multipliers(design)
    failing = 0
    empty = 0
    for instance, kind, bits in found:
        print(f"\n{instance}  ({kind})")
        sources = design.trace(bits)
        bad = False
        for (good, source, label), count in sorted(sources.items()):
            if source == "constant":
                continue
            bad |= not good
            print(f"  {'   ' if good else 'BAD'} {source:<30} {label}  [{count} bits]")
        if not bits:
            empty += 1
            print("  BAD no carry-save tree found")
        elif bad:
            failing += 1
            print("  an operand can change while the product is unused")

    if not found:
        return verdict(False, f"no multiplier found in {args.top}")
    if failing or empty:
        return verdict(False, f"{failing + empty} of {len(found)} multipliers not isolated "
                              f"({failing} fed from free-running logic, {empty} not resolved)")
    return verdict(True, f"{len(found)} multipliers, every operand held by an enable or a valid")


if __name__ == "__main__":
    sys.exit(main())
