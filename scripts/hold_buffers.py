#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_buffers.py  Hold buffers of a database by class
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

CLASSES = ("sram", "scan", "port", "logic")

# Each hold buffer belongs to the chain of hold buffers that it is part of,
# and the chain to the pins at its end: an SRAM input, a scan input, a port
# (an output at the end, or an input at the start), or any other logic.
SESSION = r"""
read_db {ODB}
set block [ord::get_db_block]

proc is_hold {inst} {
  return [expr {[string match hold* [$inst getName]] && [$inst getMaster] ne "NULL"
                && [regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc chain_class {inst} {
  set classes {}
  set queue [list [output_net $inst]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} { dict set classes port 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue [output_net $load]
      } elseif {[[$load getMaster] isBlock]} {
        dict set classes sram 1
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        dict set classes scan 1
      } else {
        dict set classes logic 1
      }
    }
  }
  # The start of the chain
  set net [input_net $inst]
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      dict set classes port 1
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_hold $driver]} break
    set net [input_net $driver]
  }
  foreach class {sram scan port logic} {
    if {[dict exists $classes $class]} { return $class }
  }
  return logic
}

set counts [dict create sram 0 scan 0 port 0 logic 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  dict incr counts [chain_class $inst]
  incr total
}
puts "HOLDBUFFERS total $total"
dict for {class count} $counts { puts "HOLDBUFFERS $class $count" }
puts "HOLDBUFFERS done"
"""


def count(odb):
    with tempfile.TemporaryDirectory() as work:
        script = pathlib.Path(work) / "count.tcl"
        script.write_text(SESSION.replace("{ODB}", str(odb)))
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                              capture_output=True, text=True, timeout=1800)
    text = done.stdout + done.stderr
    if done.returncode != 0 or not re.search(r"^HOLDBUFFERS done$", text, re.M):
        raise RuntimeError(f"the session on {odb} failed:\n{text[-2000:]}")
    figures = {}
    for line in text.splitlines():
        if not line.startswith("HOLDBUFFERS ") or line.endswith(" done"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise RuntimeError(f"unparsed line: {line}")
        figures[fields[1]] = int(fields[2])
    if "total" not in figures or any(name not in figures for name in CLASSES):
        raise RuntimeError(f"the session on {odb} gave no count for every class")
    if sum(figures[name] for name in CLASSES) != figures["total"]:
        raise RuntimeError(f"the classes of {odb} do not add up to its total")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a database by class")
    parser.add_argument("odb", type=pathlib.Path, nargs="+")
    args = parser.parse_args()
    print(f"{'database':<40} {'total':>7}" + "".join(f" {name:>7}" for name in CLASSES))
    for odb in args.odb:
        if not odb.is_file():
            print(f"HOLD BUFFERS FAIL: no database {odb}")
            return 1
        figures = count(odb.resolve())
        print(f"{odb.name:<40} {figures['total']:>7}" + "".join(f" {figures[name]:>7}" for name in CLASSES))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"HOLD BUFFERS FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
