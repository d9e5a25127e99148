#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_ratio.py  Idle and half-rate power against full load
# ------------------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import contextlib
import csv
import dataclasses
import gzip
import hashlib
import io
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
LIBERTY = PLATFORM / "lib/NLDM"
BENCH = ROOT / "tb/hakodate_sic_tb.sv"
CASES = ROOT / "tests/cases"
DESIGN = json.loads((ROOT / "design.json").read_text())

SRAM_ESTIMATE_W = 1.5e-3
# Release 1.2's goal for idle power, standard cells without the bus stages.
# A miss listed in signoff/pending under IDLE_GOAL_KEY is printed as open; a
# listed goal that is met fails, so that the row is removed.
IDLE_GOAL_W = 1.0e-3
IDLE_GOAL_KEY = "power_ratio.idle_goal"
ANNOTATION_MIN = 0.90
THREADS = 4
BLOCK_SAMPLES = 384
BLOCK_BUDGET = 5400
OP_READ = 0x02


def verdict(passed, text):
    print(f"POWER RATIO {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


# ==============================================================================
# Runs and windows
# ==============================================================================

# A loaded window spans exactly one block period (384 samples), because the
# engines work in bursts within it and a shorter span would depend on its
# phase. The idle window starts well after the last output and lasts as long
# as one full-rate block period.
@dataclasses.dataclass
class Run:
    test: str
    label: str
    limit: float | None
    first_sample: int | None = None
    start: int = 0
    end: int = 0


RUNS = [
    Run("workload",  "full load", None, first_sample=6 * BLOCK_SAMPLES),
    Run("half_rate", "half rate", 0.60, first_sample=3 * BLOCK_SAMPLES),
    Run("idle",      "idle",      0.15, start=45000, end=51250),
]


def read_cycles(path):
    if not path.exists():
        return []
    return [int(line[:8], 16) for line in path.read_text().split()]


def read_events(path):
    if not path.exists():
        return []
    return [(int(line[:8], 16), int(line[8:10], 16)) for line in path.read_text().split()]


def set_window(run):
    """Places the window and checks that the case is steady in it."""
    folder = CASES / run.test
    samples = read_cycles(folder / "samples.hex")
    outputs = read_cycles(folder / "expect.hex")
    events = read_events(folder / "events.hex")
    if not events:
        raise ValueError(f"no case under {folder}")

    if run.first_sample is not None:
        last = run.first_sample + BLOCK_SAMPLES
        if len(samples) <= last:
            raise ValueError(f"{run.test} has {len(samples)} samples, the window needs {last + 1}")
        run.start = samples[run.first_sample]
        run.end = samples[last]
        if not outputs or outputs[0] > run.start or outputs[-1] < run.end:
            raise ValueError(f"{run.test} does not output over cycles {run.start} to {run.end}")
    else:
        busy = [cycle for cycle in samples + outputs if cycle > run.start - BLOCK_BUDGET]
        if busy:
            raise ValueError(f"{run.test} has samples or outputs at cycle {busy[0]}, "
                             f"within {BLOCK_BUDGET} cycles of its idle window")
    # APB reads are part of normal operation, writes and resets are not
    unsteady = [cycle for cycle, op in events if run.start <= cycle <= run.end and op != OP_READ]
    if unsteady:
        raise ValueError(f"{run.test} has an APB write or a reset at cycle {unsteady[0]} in its window")
    if events[-1][0] <= run.end:
        raise ValueError(f"{run.test} ends at cycle {events[-1][0]}, before its window ends")


# ==============================================================================
# Libraries
# ==============================================================================

def std_libraries():
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise RuntimeError(f"no TT Liberty for {group} {vt} under {LIBERTY}")
            files.append(found[-1])
    return files


def macro_libraries():
    files = [LIBERTY / f"{macro}.lib" for macro in DESIGN["macros"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise RuntimeError(f"no Liberty for {', '.join(missing)}")
    return files


# ==============================================================================
# Cell models
# ==============================================================================

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def verilog_expression(function):
    """A Liberty function in Verilog, with the implied AND made explicit."""
    tokens = re.findall(r"\w+|[!*+^&|()']|\S", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"\w", token) or token in ("(", "!")
        if previous is not None and operand_start and (re.match(r"\w", previous) or previous in (")", "'")):
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix negation in {function!r} is not handled")
        if token not in ("!", "*", "+", "^", "&", "|", "(", ")") and not re.match(r"\w+$", token):
            raise ValueError(f"cannot read the function {function!r}")
        out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    expression = " ".join(out).replace("~ ", "~").replace("( ", "(").replace(" )", ")")
    return {"1": "1'b1", "0": "1'b0"}.get(expression, expression)


def cell_model(name, body):
    pins = {}
    for match in re.finditer(r"(?<!\w)pin \((\w+)\) \{", body):
        pin_body = group_body(body, match.end() - 1)
        top = re.sub(r"\{[^{}]*\}", "", pin_body[1:-1])
        while re.search(r"\{[^{}]*\}", top):
            top = re.sub(r"\{[^{}]*\}", "", top)
        fields = dict(re.findall(r"(?<!\w)(direction|function|state_function|clock_gate_enable_pin)"
                                 r"\s*:\s*\"?([^\";]*)\"?\s*;", top))
        pins[match.group(1)] = fields
    inputs = [pin for pin, fields in pins.items() if fields.get("direction") == "input"]
    outputs = [pin for pin, fields in pins.items() if fields.get("direction") == "output"]
    if not outputs:
        raise ValueError(f"{name} has no output pin")

    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # Flops
    for match in re.finditer(r"(?<!\w)ff \((\w+),\s*(\w+)\) \{([^{}]*)\}", body):
        state, inverse, group = match.groups()
        fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group))
        if "clear" in fields or "preset" in fields:
            raise ValueError(f"{name}: flops with clear or preset are not handled")
        clock = fields["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        used = " ".join(pin.get("function", "") for pin in pins.values()) + " " + fields["next_state"]
        if re.search(rf"\b{inverse}\b", used):
            lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= "
                     f"{verilog_expression(fields['next_state'])};")

    # Clock gates
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if kind:
        if kind.group(1) != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate of kind {kind.group(1)} is not handled")
        enable = [pin for pin, fields in pins.items() if fields.get("clock_gate_enable_pin") == "true"]
        state_pins = [pin for pin, fields in pins.items() if fields.get("direction") == "internal"]
        others = [pin for pin in inputs if pin not in enable and pin != "CLK"]
        if len(enable) != 1 or len(state_pins) != 1 or "CLK" not in inputs:
            raise ValueError(f"{name}: clock gate pins not recognized")
        state = state_pins[0]
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if (!CLK) {state} = {' | '.join(enable + others)};")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def instance_masters(netlist_text):
    masters = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[name.lstrip("\\")] = (master, bool(connections.strip()))
    return masters


def write_cell_models(masters, target):
    wanted = {master for master, _ in masters.values()} - set(DESIGN["macros"])
    models = {}
    for path in std_libraries():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            if match.group(1) in wanted and match.group(1) not in models:
                models[match.group(1)] = cell_model(match.group(1), group_body(text, match.end() - 1))

    # Physical cells (taps) have no Liberty view and no connection
    for master in sorted(wanted - set(models)):
        if any(used == master and connected for used, connected in masters.values()):
            raise RuntimeError(f"no Liberty view of {master}, which has connections")
        models[master] = f"module {master} ();\nendmodule"

    lines = ["// Generated by scripts/power_ratio.py from the TT Liberty files", "/*verilator lint_off*/"]
    target.write_text("\n".join(lines + [models[name] for name in sorted(models)]) + "\n")
    return len(models)


# ==============================================================================
# Netlist connections
# ==============================================================================

@dataclasses.dataclass
class Connections:
    signals: list          # net expressions inside the macro, in monitor order
    ports: list            # (port bit, signal index)
    pins: dict             # instance -> [(pin or pin bit, signal index)]


def macro_widths():
    widths = {}
    for path in (ROOT / "macros").glob("*.v"):
        text = path.read_text()
        module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        for match in re.finditer(r"\b(?:input|output)\s+(?:wire|reg)?\s*\[(\d+):(\d+)\]\s*(\w+)", text):
            widths[(module, match.group(3))] = (int(match.group(1)), int(match.group(2)))
    return widths


def read_connections(netlist_text, masters):
    index = {}

    def signal(expression):
        return index.setdefault(expression, len(index))

    # Ports, bit by bit
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", netlist_text, re.M):
        _, msb, lsb, name = match.groups()
        if msb is None:
            ports.append((name, signal(name)))
            continue
        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            ports.append((f"{name}[{bit}]", signal(f"{name}[{bit}]")))
    if not ports:
        raise ValueError("the netlist has no ports")

    # Instance pins; bus pins are concatenations, most significant bit first
    widths = macro_widths()
    pins = {}
    net = r"\\\S+|[\w\[\]']+"
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.M | re.S):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        if name not in masters or masters[name][0] != master:
            continue
        entries = []
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", body):
            pin_name, connection = pin.groups()
            if not connection:
                continue
            if connection.startswith("{"):
                bits = re.findall(net, connection)
                msb, lsb = widths.get((master, pin_name), (len(bits) - 1, 0))
                if msb - lsb + 1 != len(bits):
                    raise ValueError(f"{name}.{pin_name} has {len(bits)} bits, {master} {msb - lsb + 1}")
                for offset, bit in enumerate(bits):
                    if "'" not in bit:
                        entries.append((f"{pin_name}[{msb - offset}]", signal(bit)))
            elif "'" not in connection:
                entries.append((pin_name, signal(connection)))
        pins[name] = entries
    return Connections(list(index), ports, pins)


# ==============================================================================
# Cell groups
# ==============================================================================

# The bus stages are found from the dl_in and dl_out ports by connectivity, so
# that repeaters added by any repair step are included and no other cell is.
# The kit's flops take functional data on D and scan data on SI. Hold repair
# names its buffers hold<N>, which is the only way to tell them from other
# repeaters.
GROUPS_TCL = r"""
# Cell kinds
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_property $cell ref_name] 1
}
set kinds {}
set clock_pins {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$lib_cell eq ""} {
    dict set kinds $master physical
    dict set clock_pins $master {}
    continue
  }
  set clocked {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $lib_pin is_clock]} {
      lappend clocked [get_name $lib_pin]
    }
  }
  dict set clock_pins $master $clocked
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    dict set kinds $master macro
  } elseif {[dict exists $registers $master]} {
    dict set kinds $master register
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set kinds $master repeater
  } elseif {[llength $clocked]} {
    dict set kinds $master gate
  } else {
    dict set kinds $master logic
  }
}

proc kind {inst} {
  dict get $::kinds [[$inst getMaster] getName]
}

proc clock_nets {inst} {
  set nets {}
  foreach pin [dict get $::clock_pins [[$inst getMaster] getName]] {
    lappend nets [pin_net $inst $pin]
  }
  return $nets
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Clock network, marked gated below the first clock gate
set clock_cells {}
set sink_gated {}
set sink_root {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [get_full_name $source]
    set queue [list [list [[$block findBTerm $root] getNet] 0]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net gated
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set on_clock [expr {[[$iterm getMTerm] getName] in [dict get $clock_pins [[$inst getMaster] getName]]}]
        switch [kind $inst] {
          repeater {
            dict set clock_cells $name [expr {$gated ? "clock_tree_gated" : "clock_tree_free"}]
            foreach next [output_nets $inst] {
              lappend queue [list $next $gated]
            }
          }
          gate {
            if {!$on_clock} continue
            dict set clock_cells $name clock_gate
            foreach next [output_nets $inst] {
              lappend queue [list $next 1]
            }
          }
          register {
            if {!$on_clock} continue
            dict set sink_gated $name $gated
            dict set sink_root $name $root
          }
        }
      }
    }
  }
}

# Bus data path
proc walk_forward {nets} {
  set marks {}
  set queue [lmap net $nets {list $net 0}]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net stage
    if {$net eq "NULL" || [dict exists $seen [list [$net getId] $stage]]} continue
    dict set seen [list [$net getId] $stage] 1
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      switch [kind $inst] {
        repeater {
          set next $stage
        }
        register {
          if {[[$iterm getMTerm] getName] ne "D" || $stage >= 2} continue
          set next [expr {$stage + 1}]
        }
        default continue
      }
      dict set marks [list [$inst getName] $next] 1
      foreach out [output_nets $inst] {
        lappend queue [list $out $next]
      }
    }
  }
  return $marks
}

proc walk_backward {nets} {
  set marks {}
  set queue [lmap net $nets {list $net 0}]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net stage
    if {$net eq "NULL" || [dict exists $seen [list [$net getId] $stage]]} continue
    dict set seen [list [$net getId] $stage] 1
    set inst [driver $net]
    if {$inst eq "NULL"} continue
    switch [kind $inst] {
      repeater {
        dict set marks [list [$inst getName] $stage] 1
        lappend queue [list [input_net $inst] $stage]
      }
      register {
        if {$stage >= 2} continue
        dict set marks [list [$inst getName] [expr {$stage + 1}]] 1
        lappend queue [list [pin_net $inst D] [expr {$stage + 1}]]
      }
    }
  }
  return $marks
}

set bus_inputs {}
set bus_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match {dl_in\[*\]} [$bterm getName]]} {
    lappend bus_inputs [$bterm getNet]
  } elseif {[string match {dl_out\[*\]} [$bterm getName]]} {
    lappend bus_outputs [$bterm getNet]
  }
}
set forward [walk_forward $bus_inputs]
set backward [walk_backward $bus_outputs]

# A cell is on the bus when both walks reach it with the two registers of
# the path between them, a register counting itself in both
set bus {}
foreach key [dict keys $forward] {
  lassign $key name stage
  set inst [$block findInst $name]
  if {[kind $inst] eq "register"} {
    if {[dict exists $backward [list $name [expr {3 - $stage}]]]} {
      dict set bus $name bus_register_$stage
    }
  } elseif {[dict exists $backward [list $name [expr {2 - $stage}]]]} {
    dict set bus $name bus_buffer
  }
}
set stage_counts {}
dict for {name group} $bus {
  dict incr stage_counts $group
}
foreach group {bus_register_1 bus_register_2} {
  set found [expr {[dict exists $stage_counts $group] ? [dict get $stage_counts $group] : 0}]
  if {$found != [llength $bus_inputs] || $found != [llength $bus_outputs]} {
    puts "BUS MISMATCH [llength $bus_inputs] dl_in and [llength $bus_outputs] dl_out ports, $found registers in $group"
    exit 1
  }
}

# Bus clock branch, from the bus registers up to the first clock cell that
# also feeds another cell
set queue {}
dict for {name group} $bus {
  if {[string match bus_register_* $group]} {
    lappend queue {*}[clock_nets [$block findInst $name]]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set inst [driver $net]
  if {$inst eq "NULL" || [dict exists $bus [$inst getName]] || ![dict exists $clock_cells [$inst getName]]} continue
  set inside 1
  foreach iterm [loads $net] {
    if {![dict exists $bus [[$iterm getInst] getName]]} {
      set inside 0
      break
    }
  }
  if {!$inside} continue
  dict set bus [$inst getName] bus_clock
  if {[kind $inst] eq "repeater"} {
    lappend queue [input_net $inst]
  } else {
    lappend queue {*}[clock_nets $inst]
  }
}

# Synchronizers: free-running registers whose D comes through repeaters alone
# from a reset port or from a register on the other clock, and the registers
# that follow them in the same way, up to three stages
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set inst [driver $net]
    if {$inst eq "NULL"} break
    switch [kind $inst] {
      repeater { set net [input_net $inst] }
      register { return [list register [$inst getName]] }
      default break
    }
  }
  return {}
}

set synchronizers {}
for {set stage 0} {$stage < 3} {incr stage} {
  dict for {name gated} $sink_gated {
    if {$gated || [dict exists $bus $name] || [dict exists $synchronizers $name]} continue
    lassign [source_of [pin_net [$block findInst $name] D]] type from
    set root [dict get $sink_root $name]
    if {$stage == 0} {
      set first [expr {($type eq "port" && $from in $asynchronous_ports)
                       || ($type eq "register" && [dict exists $sink_root $from]
                           && [dict get $sink_root $from] ne $root)}]
    } else {
      set first [expr {$type eq "register" && [dict exists $synchronizers $from]
                       && [dict get $synchronizers $from] == $stage - 1
                       && [dict get $sink_root $from] eq $root}]
    }
    if {$first} {
      dict set synchronizers $name $stage
    }
  }
}

# Groups
set out [open $groups_file w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [kind $inst]
  if {[dict exists $bus $name]} {
    set group [dict get $bus $name]
  } elseif {$kind in {physical macro}} {
    set group $kind
  } elseif {[dict exists $clock_cells $name]} {
    set group [dict get $clock_cells $name]
  } elseif {[dict exists $synchronizers $name]} {
    set group synchronizer
  } elseif {$kind eq "register"} {
    if {![dict exists $sink_gated $name]} {
      set group flop_unclocked
    } else {
      set group [expr {[dict get $sink_gated $name] ? "flop_gated" : "flop_free"}]
    }
  } elseif {$kind eq "repeater"} {
    set group [expr {[string match hold* $name] ? "hold_buffer" : "other_buffer"}]
  } else {
    set group logic
  }
  puts $out "$group\t$name"
}
close $out
"""

# Breakdown rows, with the bus stages apart
GROUPS = [
    ("clock_tree_free",  "clock tree, free-running"),
    ("clock_tree_gated", "clock tree, behind gates"),
    ("clock_gate",       "clock gates"),
    ("flop_gated",       "flops behind gates"),
    ("flop_free",        "flops on free branches"),
    ("flop_unclocked",   "flops without a clock"),
    ("synchronizer",     "synchronizers"),
    ("hold_buffer",      "hold buffers"),
    ("other_buffer",     "other buffers and inverters"),
    ("logic",            "other logic"),
]
BUS_GROUPS = {"bus_register_1": "registers", "bus_register_2": "registers", "bus_buffer": "buffers",
              "bus_clock": "clock"}


def classify_cells(args, work):
    """Group of every instance, from connectivity on the database."""
    target = work / "groups.txt"
    target.unlink(missing_ok=True)
    resets = [DESIGN["reset"]["port"]] + [reset["port"] for reset in DESIGN.get("more_resets", [])]
    lines = design_lines(args, database=True)
    lines += [f"set groups_file {{{target}}}", f"set asynchronous_ports {{{' '.join(resets)}}}", GROUPS_TCL]
    script = work / "groups.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = work / "groups.log"
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                              stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    failure = re.search(r"^BUS MISMATCH (.*)", log.read_text(), re.M)
    if failure:
        raise RuntimeError(f"the bus stages are not two registers a bit: {failure.group(1)}")
    if done.returncode != 0 or not target.exists():
        raise RuntimeError(f"the cell groups could not be found (see {log})")
    groups = {}
    for line in target.read_text().splitlines():
        group, name = line.split("\t")
        groups[name.replace("\\", "")] = group
    return groups


# ==============================================================================
# Simulation
# ==============================================================================

# Toggles are counted at every clk and pclk edge, 1 ps after it, when the
# zero-delay netlist has settled. The bench changes its inputs only at clock
# edges, so no net can change twice between two samples.
WINDOW_TOP = """\
// Generated by scripts/power_ratio.py
module power_window;

  hakodate_sic_tb bench ();

`include "power_monitor.svh"

  logic [WORDS*64-1:0] previous;
  int unsigned         toggles [SIGNALS];
  longint              high_ps [SIGNALS];
  longint              since_ps [SIGNALS];
  int                  start_cycle;
  int                  end_cycle;
  longint              start_ps;
  longint              end_ps;
  string               activity_file;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic sample();
    logic [WORDS*64-1:0] changed;
    longint              now;
    int                  i;
    read_signals();
    now = now_ps();
    changed = current ^ previous;
    for (int w = 0; w < WORDS; w++)
      if (changed[w*64 +: 64] != 64'h0)
        for (int b = 0; b < 64; b++)
          if (changed[w*64 + b]) begin
            i = w * 64 + b;
            toggles[i]++;
            if (previous[i])
              high_ps[i] += now - since_ps[i];
            since_ps[i] = now;
          end
    previous = current;
  endtask

  initial begin : window
    int file;
    if (!$value$plusargs("window_start=%d", start_cycle) || !$value$plusargs("window_end=%d", end_cycle)
        || !$value$plusargs("activity=%s", activity_file)) begin
      $display("WINDOW no window given");
      $finish;
    end

    // start
    wait (bench.cycle == start_cycle);
    #0.001;
    read_signals();
    previous = current;
    start_ps = now_ps();
    foreach (since_ps[i]) begin
      since_ps[i] = start_ps;
      high_ps[i]  = 0;
      toggles[i]  = 0;
    end

    // samples
    while (bench.cycle != end_cycle) begin
      @(bench.clk or bench.pclk);
      #0.001;
      sample();
    end

    // end
    end_ps = now_ps();
    file = $fopen(activity_file, "w");
    for (int i = 0; i < SIGNALS; i++) begin
      if (previous[i])
        high_ps[i] += end_ps - since_ps[i];
      $fwrite(file, "%0d %0d\\n", toggles[i], high_ps[i]);
    end
    $fclose(file);
    $display("WINDOW %0d %0d outputs %0d mismatches %0d", start_ps, end_ps, bench.outputs_checked,
             bench.mismatches);
    $finish;
  end

`ifdef STIMULUS
  `include `STIMULUS
`endif

endmodule
"""


def write_monitor(connections, target):
    count = len(connections.signals)
    lines = ["// Generated by scripts/power_ratio.py",
             f"localparam int SIGNALS = {count};",
             f"localparam int WORDS   = {(count + 63) // 64};",
             "logic [WORDS*64-1:0] current;"]
    chunk = 2000
    for first in range(0, count, chunk):
        lines.append(f"task automatic read_signals_{first // chunk}();")
        for offset, expression in enumerate(connections.signals[first:first + chunk]):
            reference = expression + " " if expression.startswith("\\") else expression
            lines.append(f"  current[{first + offset}] = bench.dut.{reference};")
        lines.append("endtask")
    lines.append("task automatic read_signals();")
    lines += [f"  read_signals_{part}();" for part in range((count + chunk - 1) // chunk)]
    lines.append("endtask")
    target.write_text("\n".join(lines) + "\n")


def build_simulation(work, netlist, connections, stimulus):
    (work / "power_window.sv").write_text(WINDOW_TOP)
    write_monitor(connections, work / "power_monitor.svh")
    macros = sorted((ROOT / "macros").glob("*.v"))
    model = work / "obj"
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast", "--x-initial", "fast",
               "--threads", "1", "-j", str(THREADS), "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "power_window", "--Mdir", str(model), "-o", "power_window",
               f"-I{work}"]
    if stimulus:
        command += [f"+define+STIMULUS=\"{stimulus}\""]
    sources = [work / "power_window.sv", work / "power_monitor.svh", BENCH, netlist, work / "cells.v",
               *macros] + ([stimulus] if stimulus else [])
    command += [str(path) for path in sources if path.suffix != ".svh" and path != stimulus]

    # An earlier build of the same sources and command is reused
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(pathlib.Path(path).read_bytes())
    binary = model / "power_window"
    stamp = model / "sources.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary, True

    shutil.rmtree(model, ignore_errors=True)
    log = work / "verilator.log"
    with open(log, "w") as handle:
        built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=5400, cwd=ROOT)
    if built.returncode != 0 or not binary.exists():
        raise RuntimeError(f"Verilator could not build the simulation (see {log})")
    stamp.write_text(digest.hexdigest())
    return binary, False


def simulate(binary, run, work):
    activity = work / f"{run.test}_activity.txt"
    activity.unlink(missing_ok=True)
    command = [str(binary), f"+test={run.test}", f"+window_start={run.start}",
               f"+window_end={run.end}", f"+activity={activity}"]
    log = work / f"{run.test}_simulation.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=7200, cwd=ROOT)
    match = re.search(r"^WINDOW (\d+) (\d+) outputs (\d+) mismatches (\d+)", log.read_text(), re.M)
    if done.returncode != 0 or not match or not activity.exists():
        raise RuntimeError(f"{run.test}: the simulation did not reach the end of its window (see {log})")
    start_ps, end_ps, outputs, mismatches = (int(value) for value in match.groups())
    counts = [tuple(int(field) for field in line.split()) for line in activity.read_text().splitlines()]
    return counts, end_ps - start_ps, outputs, mismatches


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_saif(connections, counts, duration_ps, target):
    if len(counts) != len(connections.signals):
        raise RuntimeError(f"{target.name}: {len(counts)} activity lines for {len(connections.signals)} nets")

    def entry(name, index):
        toggles, high = counts[index]
        return f"        ({saif_name(name)} (T0 {duration_ps - high}) (T1 {high}) (TX 0) (TC {toggles}) (IG 0))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "scripts/power_ratio.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration_ps})", "(INSTANCE power_window", "  (INSTANCE bench",
             "    (INSTANCE dut", "      (NET"]
    lines += [entry(name, index) for name, index in connections.ports]
    lines.append("      )")
    for instance, entries in connections.pins.items():
        if entries:
            lines += [f"      (INSTANCE {saif_name(instance)}", "        (NET"]
            lines += ["  " + entry(pin, index) for pin, index in entries]
            lines += ["        )", "      )"]
    lines += ["    )", "  )", ")", ")"]
    target.write_text("\n".join(lines) + "\n")


# ==============================================================================
# Power analysis
# ==============================================================================

def physical_libraries():
    folder = PLATFORM / "lef"
    files = sorted(folder.glob("asap7_tech_*.lef"))[-1:]
    for vt in ("R", "L", "SL"):
        files += sorted(folder.glob(f"asap7sc7p5t_28_{vt}_1x_*.lef"))[-1:]
    files += [folder / f"{macro}.lef" for macro in DESIGN["macros"]]
    missing = [str(path) for path in files if not path.exists()]
    if len(files) != 4 + len(DESIGN["macros"]) or missing:
        raise RuntimeError(f"LEF files missing under {folder}: {', '.join(missing) or 'technology or cells'}")
    return files


def design_lines(args, database=False):
    """Liberty, design and clocks. A netlist gets LEF views when the database is queried."""
    lines = [f"read_liberty {{{path}}}" for path in std_libraries() + macro_libraries()]
    if args.odb:
        lines.append(f"read_db {{{args.odb}}}")
    else:
        if database:
            lines += [f"read_lef {{{path}}}" for path in physical_libraries()]
        lines += [f"read_verilog {{{args.netlist}}}", "link_design hakodate_sic"]
    if args.sdc:
        lines.append(f"read_sdc {{{args.sdc}}}")
    else:
        for clock in DESIGN["clocks"]:
            lines.append(f"create_clock -name {clock['port']} -period {clock['period_ns'] * 1000:g} "
                         f"[get_ports {clock['port']}]")
    return lines


def power_script(args, run, activity, work):
    lines = design_lines(args)
    if args.spef:
        lines.append(f"read_spef {{{args.spef}}}")
    elif args.odb:
        lines += [f"source {{{PLATFORM / 'setRC.tcl'}}}", "estimate_parasitics -placement"]
    lines += [
        "puts \"CLOCKS [get_property [get_clocks clk] is_propagated]\"",
        f"read_saif -scope power_window/bench/dut {{{activity}}}",
        "puts \"ANNOTATION BEGIN\"",
        "report_activity_annotation",
        "puts \"ANNOTATION END\"",
        "report_power -digits 6",
        f"report_power -digits 6 -instances [get_cells *] > {{{work / (run.test + '_instances.rpt')}}}",
    ]
    script = work / f"{run.test}_power.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def parse_groups(text):
    groups = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                             text, re.M):
        groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    return groups


def parse_annotation(text):
    section = re.search(r"^ANNOTATION BEGIN$(.*?)^ANNOTATION END$", text, re.M | re.S)
    if not section:
        return 0, None
    counts = dict(re.findall(r"^(\w+)\s+(\d+)\s*$", section.group(1), re.M))
    annotated = sum(int(count) for source, count in counts.items() if source != "unannotated")
    unannotated = int(counts["unannotated"]) if "unannotated" in counts else None
    return annotated, unannotated


def analyse(args, run, activity, masters, cell_groups, work):
    script = power_script(args, run, activity, work)
    log = work / f"{run.test}_power.log"
    with open(log, "w") as handle:
        tool = "openroad" if args.odb else "sta"
        done = subprocess.run([tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                              stdout=handle, stderr=subprocess.STDOUT, timeout=7200)
    text = log.read_text()
    groups = parse_groups(text)
    annotated, unannotated = parse_annotation(text)
    instances = work / f"{run.test}_instances.rpt"
    if done.returncode != 0 or "Total" not in groups or unannotated is None or not instances.exists():
        raise RuntimeError(f"{run.test}: the power analysis did not complete (see {log})")
    clocks = re.search(r"^CLOCKS (\d)", text, re.M)

    # Instances by class and group
    totals = {"std": [0.0] * 4, "bus": [0.0] * 4, "sram": [0.0] * 4}
    counts = {"std": 0, "bus": 0, "sram": 0}
    by_group = {}
    for line in instances.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or not re.match(r"[-\d.]+e[-+]\d+$", fields[0]):
            continue
        name = fields[4].replace("\\", "")
        if name not in masters or name not in cell_groups:
            raise RuntimeError(f"{run.test}: the power report names {name}, which is not in the netlist "
                               f"or has no group")
        group = cell_groups[name]
        if masters[name][0] in DESIGN["macros"]:
            kind = "sram"
        elif group in BUS_GROUPS:
            kind = "bus"
        else:
            kind = "std"
        power = [float(value) for value in fields[:4]]
        counts[kind] += 1
        totals[kind] = [sum(pair) for pair in zip(totals[kind], power)]
        by_group[group] = [sum(pair) for pair in zip(by_group.get(group, [0.0] * 4), power)]

    listed = sum(counts.values())
    summed = sum(total[3] for total in totals.values())
    if listed != len(masters) or abs(summed - groups["Total"][3]) > 0.01 * groups["Total"][3]:
        raise RuntimeError(f"{run.test}: the instance report ({listed} cells, {summed * 1e3:.3f} mW) "
                           f"does not add up to the design total ({groups['Total'][3] * 1e3:.3f} mW)")
    return {
        "totals": totals,
        "counts": counts,
        "groups": by_group,
        "clock_network": groups["Clock"][3],
        "annotated": annotated,
        "pins": annotated + unannotated,
        "propagated": clocks.group(1) == "1" if clocks else None,
    }


# ==============================================================================
# Hand-off report
# ==============================================================================

GATING_MIN = 90.0


def gating_share(odb, work):
    """Flops behind clock gates, as check_gating.py counts them on the database."""
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_gating
    check_gating.WORK = work / "gating"
    output = io.StringIO()
    arguments = sys.argv
    try:
        sys.argv = ["check_gating.py", str(odb)]
        with contextlib.redirect_stdout(output):
            check_gating.main()
    finally:
        sys.argv = arguments
    log = work / "gating.log"
    log.write_text(output.getvalue())
    counted = re.search(r"^all flops\s+(\d+) of (\d+) gated", output.getvalue(), re.M)
    if not counted:
        raise RuntimeError(f"check_gating.py gave no share of gated flops (see {log})")
    return int(counted.group(1)), int(counted.group(2))


def database_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


# The ECO's patched copy of the sources is no checkout, so its commit is that
# of the checkout that the script is run from.
def commit_line():
    for folder in (ROOT, pathlib.Path.cwd()):
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=folder, capture_output=True, text=True)
        if head.returncode == 0:
            break
    else:
        return "unknown"
    clean = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"], cwd=folder).returncode == 0
    line = head.stdout.strip() + ("" if clean else " with local changes")
    return line if folder == ROOT else line + ", sources patched by its ECO"


def write_report(target, args, results, ratios, bus_counts, gating, problems):
    runs = [results[run.test] for run in RUNS]
    gated, flops = gating
    share = 100.0 * gated / flops
    srams = runs[0]["counts"]["sram"]

    def row(label, values, unit=""):
        return f"{label:<24}" + "".join(f"{value:>12.3f}" for value in values) + unit

    lines = [
        "# " + "-" * 78,
        "# hakodate_sic_power.rpt  Power of the testbench workloads",
        "# " + "-" * 78,
        "# Generated by make views with scripts/power_ratio.py",
        f"# database  {database_digest(args.odb)}  {args.odb}",
        f"# commit    {commit_line()}",
        f"# analysis  TT Liberty, parasitics {shown(args.spef) if args.spef else 'placement estimate'}, "
        f"activity of the testbench runs",
        "",
        "Standard-cell power in mW over one block period of 384 samples in steady processing, and for idle",
        "over as long a window well after the last output. The bus stages are left out of the ratios.",
        "",
        f"{'':<24}" + "".join(f"{run.label:>12}" for run in RUNS),
        row("standard cells", [1e3 * result["totals"]["std"][3] for result in runs]),
        row("bus stages", [1e3 * result["totals"]["bus"][3] for result in runs],
            f"   ({sum(bus_counts.values()):,} cells, not in the ratios)"),
        "",
        "Ratios against full load, standard cells without the bus stages.",
        "",
    ]
    for run in RUNS:
        if run.limit is not None:
            passed = ratios[run.test] <= run.limit
            lines.append(f"{'ratio ' + run.label:<24}{100 * ratios[run.test]:>11.1f}%   "
                         f"limit {100 * run.limit:.0f}%   {'PASS' if passed else 'FAIL'}")
    lines += [
        "",
        "Share of flops behind clock gates, as scripts/check_gating.py counts them on the database.",
        "",
        f"{'gating':<24}{share:>11.2f}%   limit {GATING_MIN:.0f}%   {'PASS' if share >= GATING_MIN else 'FAIL'}"
        f"   ({gated:,} of {flops:,} flops)",
        "",
        "SRAM power in mW is an estimate, because the SRAM Liberty has placeholder power data. It takes",
        f"{1e3 * SRAM_ESTIMATE_W:.1f} mW for each of the {srams} macros in every run, as the IR-drop analysis does.",
        "",
        row("SRAM estimate", [1e3 * SRAM_ESTIMATE_W * result["counts"]["sram"] for result in runs]),
        "",
        f"verdict  {'FAIL: ' + '; '.join(problems) if problems else 'PASS'}",
    ]
    target.write_text("\n".join(lines) + "\n")


# ==============================================================================
# Main
# ==============================================================================

def write_netlist(odb, target):
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{target}}}\n")
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                          capture_output=True, text=True, timeout=900)
    if done.returncode != 0 or not target.exists():
        raise RuntimeError(f"openroad could not write the netlist: {(done.stdout + done.stderr)[-300:]}")


def measure(args, run, binary, masters, connections, cell_groups, work):
    begun = time.time()
    counts, duration_ps, outputs, mismatches = simulate(binary, run, work)
    activity = work / f"{run.test}.saif"
    write_saif(connections, counts, duration_ps, activity)
    simulated = time.time() - begun
    result = analyse(args, run, activity, masters, cell_groups, work)
    result.update(span_ns=duration_ps / 1000.0, outputs=outputs, mismatches=mismatches,
                  seconds=(simulated, time.time() - begun - simulated))
    return result


def read_pending(path):
    """Rows of the open-items file whose key names no sign-off check (no colon)."""
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.strip().split(None, 1)
        if fields and not fields[0].startswith("#") and ":" not in fields[0]:
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def shown(path):
    path = pathlib.Path(path)
    build = (ROOT / "build").resolve()
    if path.is_relative_to(build):
        return str("build" / path.relative_to(build))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def main():
    parser = argparse.ArgumentParser(description="Idle and half-rate power against full load")
    parser.add_argument("--odb", help="database from the flow (placed or final)")
    parser.add_argument("--netlist", help="netlist to simulate and analyse without a database")
    parser.add_argument("--spef", help="parasitics; default: the .spef beside the database, "
                        "else the placement estimate")
    parser.add_argument("--sdc", help="constraints; default: the .sdc beside the database")
    parser.add_argument("--work", default="build/power/run", help="work folder")
    parser.add_argument("--stimulus", help="Verilog lines included in the window module")
    parser.add_argument("--report", help="hand-off power report to write (needs --odb)")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; a row under %s lists the idle goal as open" % IDLE_GOAL_KEY)
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Inputs
    if not args.odb and not args.netlist:
        return verdict(False, "neither --odb nor --netlist given")
    for option in ("odb", "netlist", "spef", "sdc", "stimulus"):
        value = getattr(args, option)
        if value:
            path = (ROOT / value).resolve()
            if not path.exists():
                return verdict(False, f"{value} not found")
            setattr(args, option, path)
    for option in ("sdc", "spef"):
        beside = args.odb.with_suffix("." + option) if args.odb else None
        if beside and not getattr(args, option) and beside.exists():
            setattr(args, option, beside)
    if args.report:
        if not args.odb:
            return verdict(False, "--report needs --odb")
        args.report = (ROOT / args.report).resolve()
        args.report.unlink(missing_ok=True)
    try:
        for run in RUNS:
            set_window(run)
        if args.netlist:
            netlist = args.netlist
        else:
            netlist = work / "netlist.v"
            write_netlist(args.odb, netlist)
        text = netlist.read_text()
        masters = instance_masters(text)
        connections = read_connections(text, masters)
        cell_groups = classify_cells(args, work)
        models = write_cell_models(masters, work / "cells.v")
        gating = gating_share(args.odb, work) if args.report else None
    except (OSError, RuntimeError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        return verdict(False, str(error))
    srams = sum(master in DESIGN["macros"] for master, _ in masters.values())
    parasitics = f"SPEF {shown(args.spef)}" if args.spef else "placement estimate" if args.odb else "none"
    print(f"design     {shown(args.odb or args.netlist)}")
    print(f"netlist    {len(masters)} instances of {models} cell masters, {srams} SRAMs, "
          f"{len(connections.signals)} nets")
    bus_counts = collections.Counter(BUS_GROUPS[group] for group in cell_groups.values() if group in BUS_GROUPS)
    print(f"bus stages {sum(bus_counts.values()):,} cells: {bus_counts['registers']} registers, "
          f"{bus_counts['buffers']:,} buffers and inverters from dl_in to dl_out, "
          f"{bus_counts['clock']} clock cells that feed only the registers")
    print(f"analysis   TT Liberty, parasitics {parasitics}, "
          f"constraints {shown(args.sdc) if args.sdc else 'clocks of design.json'}")
    print("windows    one block period of 384 samples in steady processing for full load and half "
          "rate, and as long as the full-rate period for idle, well after the last output")
    if args.stimulus:
        print(f"stimulus   {shown(args.stimulus)}")

    # Simulation build, then each run's activity and power
    try:
        begun = time.time()
        binary, reused = build_simulation(work, netlist, connections, args.stimulus)
        print(f"build      Verilator, {'earlier build reused' if reused else f'{time.time() - begun:.0f} s'}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            futures = {run.test: pool.submit(measure, args, run, binary, masters, connections, cell_groups, work)
                       for run in RUNS}
            results = {test: future.result() for test, future in futures.items()}
    except Exception as error:  # any crash of a run must end in the verdict line
        return verdict(False, f"{type(error).__name__}: {error}")

    # Activity
    problems = []
    print(f"\n{'run':<10} {'window (cycles)':<22} {'span':>9} {'outputs':>8} {'mismatches':>10} "
          f"{'pins annotated':>20} {'sim':>6} {'power':>6}")
    for run in RUNS:
        result = results[run.test]
        share = result["annotated"] / result["pins"] if result["pins"] else 0.0
        window = f"{run.start:,} to {run.end:,}"
        print(f"{run.test:<10} {window:<22} {result['span_ns']:>6.0f} ns {result['outputs']:>8} "
              f"{result['mismatches']:>10} {result['annotated']:>8} ({100 * share:5.1f}%) "
              f"{result['seconds'][0]:>5.0f}s {result['seconds'][1]:>5.0f}s")
        if share < ANNOTATION_MIN:
            problems.append(f"{run.test} annotates {100 * share:.1f}% of pins")
        if result["mismatches"]:
            problems.append(f"{run.test} simulation has {result['mismatches']} output mismatches")
        if run.first_sample is not None and result["outputs"] == 0:
            problems.append(f"{run.test} simulation checked no output")
        if abs(result["span_ns"] - (run.end - run.start)) > 1.0:
            problems.append(f"{run.test} window lasts {result['span_ns']:.0f} ns")
    clocks = {results[run.test]["propagated"] for run in RUNS}
    print(f"clocks     {'propagated' if clocks == {True} else 'ideal' if clocks == {False} else 'unknown'}")

    # Power table
    full = results[RUNS[0].test]["totals"]["std"][3]
    if full <= 0:
        return verdict(False, "full-load power is zero")
    print("\nStandard cells without the bus stages, mW")
    print(f"{'run':<10} {'total':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'clock':>9} "
          f"{'ratio':>7} {'limit':>6}")
    ratios = {}
    for run in RUNS:
        result = results[run.test]
        internal, switching, leakage, total = (1e3 * value for value in result["totals"]["std"])
        ratios[run.test] = total / (1e3 * full)
        limit = f"{100 * run.limit:.0f}%" if run.limit is not None else "--"
        print(f"{run.label:<10} {total:>9.3f} {internal:>9.3f} {switching:>9.3f} {leakage:>9.4f} "
              f"{1e3 * result['clock_network']:>9.3f} {100 * ratios[run.test]:>6.1f}% {limit:>6}")
    print("The clock column is the clock-network group of the analysis, which the total includes.")

    # Bus stages
    print(f"\nBus stages, left out of the ratios ({sum(bus_counts.values()):,} cells), mW")
    print(f"{'run':<10} {'registers':>10} {'buffers':>9} {'clock':>9} {'total':>9}")
    for run in RUNS:
        groups = results[run.test]["groups"]
        parts = {part: 0.0 for part in ("registers", "buffers", "clock")}
        for group, part in BUS_GROUPS.items():
            parts[part] += 1e3 * groups.get(group, [0.0] * 4)[3]
        print(f"{run.label:<10} {parts['registers']:>10.3f} {parts['buffers']:>9.3f} {parts['clock']:>9.3f} "
              f"{1e3 * results[run.test]['totals']['bus'][3]:>9.3f}")

    # SRAMs
    print("\nSRAMs, mW")
    print(f"{'run':<10} {'Liberty':>9} {'estimate':>9}")
    for run in RUNS:
        result = results[run.test]
        estimate = 1e3 * SRAM_ESTIMATE_W * result["counts"]["sram"]
        print(f"{run.label:<10} {1e3 * result['totals']['sram'][3]:>9.3f} {estimate:>9.3f}")
    print(f"SRAM figures are estimates: the SRAM Liberty has placeholder power data, and sign-off takes "
          f"{1e3 * SRAM_ESTIMATE_W:.1f} mW for each instance.")

    # Breakdown by group
    cells = collections.Counter(cell_groups.values())
    rows = []
    for group, label in GROUPS:
        if cells[group]:
            rows.append((group, label, cells[group],
                         [1e3 * sum(results[run.test]["groups"].get(group, [0.0] * 4)[:2]) for run in RUNS]))
    leakage = [1e3 * sum(results[run.test]["groups"].get(group, [0.0] * 4)[2] for group, _ in GROUPS)
               for run in RUNS]
    rows.append(("leakage", "leakage of the groups above", None, leakage))
    counted = [1e3 * results[run.test]["totals"]["std"][3] for run in RUNS]
    for index, run in enumerate(RUNS):
        row_sum = sum(row[3][index] for row in rows)
        if abs(row_sum - counted[index]) > 1e-3 * max(counted[index], 1e-3):
            return verdict(False, f"{run.test}: the groups add up to {row_sum:.3f} mW, the standard cells "
                                  f"without the bus stages to {counted[index]:.3f} mW")
    rows.append(("total", "total without the bus stages", sum(cells[group] for group, _ in GROUPS), counted))
    rows.append(("bus", "bus stages", sum(bus_counts.values()),
                 [1e3 * results[run.test]["totals"]["bus"][3] for run in RUNS]))
    print("\nStandard cells by group, mW. Each group is its internal and switching power, and the "
          "leakage of all groups has its own line.")
    print(f"{'group':<30} {'cells':>7} " + " ".join(f"{run.label:>10}" for run in RUNS))
    for _, label, count, values in rows:
        shown_count = f"{count:,}" if count is not None else ""
        print(f"{label:<30} {shown_count:>7} " + " ".join(f"{value:>10.3f}" for value in values))
    table = work / "power_groups.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "cells"] + [f"{run.test}_mW" for run in RUNS])
        for group, _, count, values in rows:
            writer.writerow([group, "" if count is None else count] + [f"{value:.4f}" for value in values])
    print(f"Written to {shown(table)}.")

    # Verdict
    basis = f"of {1e3 * full:.2f} mW full load, standard cells without the bus stages"
    over = [f"{run.label} {100 * ratios[run.test]:.1f}% > {100 * run.limit:.0f}%"
            for run in RUNS if run.limit is not None and ratios[run.test] > run.limit]
    if over:
        problems.append(", ".join(over) + " " + basis)
    try:
        pending = read_pending(ROOT / args.pending)
    except OSError as error:
        return verdict(False, f"the open items could not be read: {error}")
    idle = 1e3 * results["idle"]["totals"]["std"][3]
    goal = f"idle {idle:.3f} mW against the goal of {1e3 * IDLE_GOAL_W:.1f} mW"
    if idle > 1e3 * IDLE_GOAL_W and IDLE_GOAL_KEY in pending:
        print(f"\ngoal       OPEN  {goal} (pending: {pending[IDLE_GOAL_KEY]})")
    elif idle > 1e3 * IDLE_GOAL_W:
        print(f"\ngoal       FAIL  {goal}")
        problems.append(f"idle {idle:.3f} mW over the goal of {1e3 * IDLE_GOAL_W:.1f} mW")
    elif IDLE_GOAL_KEY in pending:
        print(f"\ngoal       FAIL  {goal} is met, but {IDLE_GOAL_KEY} is still listed as pending")
        problems.append(f"the idle goal is met but {IDLE_GOAL_KEY} is still listed as pending")
    else:
        print(f"\ngoal       PASS  {goal}")
    if args.report:
        write_report(args.report, args, results, ratios, bus_counts, gating, problems)
        print(f"Report written to {shown(args.report)}.")
    if problems:
        return verdict(False, "; ".join(problems))
    return verdict(True, ", ".join(f"{run.label} {100 * ratios[run.test]:.1f}% (limit {100 * run.limit:.0f}%)"
                                   for run in RUNS if run.limit is not None) + " " + basis)


if __name__ == "__main__":
    sys.exit(main())
