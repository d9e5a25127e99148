#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_clock.py  Clock tree insertion delay and skew
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import pathlib
import re
import statistics
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
RESULTS = ROOT / "build/flow/results/asap7/hakodate_sic/base"
NICKNAME = "hakodate_sic"

CLOCKS = ("clk", "pclk")
CORNERS = {"slow": "SS", "fast": "FF"}
INSERTION_LIMIT_PS = 300.0
SKEW_LIMIT_PS = 100.0
DELAY_BUFFER_LIMIT = 20
PORT_OFFSET_LIMIT_PS = 30.0
CLOCK_SLEW_LIMIT_PS = 60.0
CHECKED_CLOCK = "clk"
CHECKED_CORNER = "slow"

# The two corners run side by side on two threads each
THREADS_PER_SESSION = 2
TIMEOUT_S = 3600

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")


def verdict(passed, text):
    print(f"CLOCK {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


# A miss listed in signoff/pending under the design's key (for example
# check_clock.hakodate_sic_compact.delay_buffers) is printed as open and
# passes; a listed item that now passes fails, so that its row is removed.
def goal(passed, text, key, pending):
    if key in pending:
        if passed:
            print(f"CLOCK FAIL: {text}, but {key} is still listed in the open items")
            return 1
        print(f"CLOCK OPEN: {text} (pending: {pending[key]})")
        return 0
    return verdict(passed, text)


def read_pending(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.strip().split(None, 1)
        if fields and not fields[0].startswith("#") and ":" not in fields[0]:
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


# ==============================================================================
# Measurement session
# ==============================================================================

# The session loads the design as the flow's stages do, with one corner's
# Liberty, and reads the project constraints with the tree marked as built,
# so the clocks are propagated. Arrivals are those of the port budgets,
# midway between the early and the late latency, which takes the OCV derate
# out again.
SESSION = r"""
set listing $::env(HSIC_CLOCK_LISTING)
set spef    $::env(HSIC_CLOCK_SPEF)

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design clock.odb clock.sdc

# Parasitics
set unannotated {}
if {$spef ne ""} {
  read_spef $spef
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  foreach name [split $report "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set bterm [[ord::get_db_block] findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net ne "NULL"} { dict set unannotated [$net getName] 1 }
  }
} else {
  # Clock wires as the clock script estimates them until routing, so that
  # the arrivals it reports are reproduced here
  set_wire_rc -clock -layer $::env(HSIC_CLOCK_LAYER)
  estimate_parasitics -placement
}

# Tree structure. A delay buffer is a repeater whose output drives one
# repeater or gate and nothing else; a leaf net is one that drives a flop's
# clock pin, and must drive no repeater.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc tree_census {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
  set root [$bterm getNet]
  set repeaters 0
  set gates 0
  set root_registers 0
  set bare 0
  set delay 0
  set leaf_repeaters 0
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $::unannotated [$net getName]]} { incr bare }
    set loads 0
    set tree_loads 0
    set flops 0
    set net_repeaters 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[is_repeater $master]} {
        incr repeaters
        incr tree_loads
        incr net_repeaters
      } elseif {[string match ICG* $name]} {
        incr gates
        incr tree_loads
      } else {
        if {[$master isSequential]} { incr flops }
        if {$net eq $root && ([$master isSequential] || [$master isBlock])} { incr root_registers }
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        set next [$out getNet]
        if {![$out isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
    if {$flops && $net_repeaters} { incr leaf_repeaters $net_repeaters }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver ne "NULL" && [is_repeater $driver] && $loads == 1 && $tree_loads == 1} { incr delay }
  }
  return [list $repeaters $gates $root_registers $bare $delay $leaf_repeaters]
}

# Registers on port paths of a clock: the capture registers of its inputs
# and the launch registers of its outputs, through combinational cells.
# Clock, reset and scan ports are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk pclk rst_n presetn} || [string match scan_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          if {![string match ICG* [$master getName]] && ![$master isBlock]} { dict set found [$inst getName] 1 }
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set next [$other getNet]
          if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# Register clock pins
set ports [port_registers]
set out [open $listing w]
foreach clock {CLOCKS} {
  set census [tree_census $clock]
  if {$census eq ""} {
    puts "CLOCKCHECK missing $clock"
    continue
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set propagated [[sta::find_clock $clock] is_propagated]
  puts "CLOCKCHECK tree $clock $propagated [join $census] [dict size $pins]"
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set port [expr {[dict exists $ports [$inst getName]] ? "port" : "core"}]
    set slew [get_property $pin slew_max]
    dict for {corner seconds} $corners {
      puts $out "$clock $corner $seconds [[$inst getMaster] getName] $port $slew [get_full_name $pin]"
    }
  }
}
close $out

# SRAM clock pins
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk rclk wclk} {
    if {[$inst findITerm $pin_name] eq "NULL"} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/$pin_name]
    if {$pin eq ""} {
      puts "CLOCKCHECK sram [$inst getName] $pin_name none"
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set times [::clock_arrival::at_vertex $vertex [expr {$edge eq "" ? "rise" : $edge}]]
    if {![dict size $times]} {
      puts "CLOCKCHECK sram [$inst getName] $pin_name none"
    }
    dict for {clock corners} $times {
      dict for {corner seconds} $corners {
        puts "CLOCKCHECK sram [$inst getName] $pin_name $clock $corner $seconds"
      }
    }
  }
}

puts "CLOCKCHECK done"
""".replace("{CLOCKS}", "{" + " ".join(CLOCKS) + "}")


def run_session(corner, odb, spef, work):
    """One corner through the flow's run target: its log, its listing and its run time."""
    home = work / corner
    results = home / "results/asap7" / NICKNAME / "base"
    results.mkdir(parents=True, exist_ok=True)

    # The flow's loader takes its files from the results folder
    for name, target in (("clock.odb", odb), ("clock.sdc", ROOT / "flow/flow.sdc")):
        link = results / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(target.resolve())

    script = work / "session.tcl"
    listing = home / "registers.txt"
    listing.unlink(missing_ok=True)
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME),
               f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}", f"WORK_HOME={home}",
               f"NUM_CORES={THREADS_PER_SESSION}", f"CORNERS={corner}",
               "run", f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM=clock_{corner}"]
    environment = dict(os.environ, HSIC_CLOCK_LISTING=str(listing),
                       HSIC_CLOCK_SPEF=str(spef.resolve()) if spef else "")
    log = home / "session.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  env=environment, timeout=TIMEOUT_S, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the {corner} session ran past {TIMEOUT_S} s (see {log})")
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    if done.returncode != 0:
        raise RuntimeError(f"the {corner} session exited with {done.returncode} (see {log})")
    if not re.search(r"^CLOCKCHECK done$", text, re.M):
        raise RuntimeError(f"the {corner} session stopped before its end (see {log})")
    return text, listing, seconds


# ==============================================================================
# Figures
# ==============================================================================

def read_session(corner, text, listing):
    """Tree census, register arrivals and SRAM arrivals of one corner, in ps."""
    trees = {}
    srams = []
    for line in text.splitlines():
        if not line.startswith("CLOCKCHECK "):
            continue
        fields = line.split()
        if fields[1] == "done":
            continue
        if fields[1] == "missing" and len(fields) == 3:
            raise RuntimeError(f"the database has no clock port {fields[2]}")
        if fields[1] == "tree" and len(fields) == 11:
            clock, propagated, repeaters, gates, on_root, bare, delay, leaf, pins = fields[2:]
            trees[clock] = {"propagated": propagated == "1", "repeaters": int(repeaters),
                            "gates": int(gates), "on_root": int(on_root), "bare": int(bare),
                            "delay": int(delay), "leaf_repeaters": int(leaf), "pins": int(pins)}
        elif fields[1] == "sram" and len(fields) == 5 and fields[4] == "none":
            srams.append((fields[2], fields[3], None, None))
        elif fields[1] == "sram" and len(fields) == 7:
            if fields[5] != corner:
                raise RuntimeError(f"the {corner} session reports corner {fields[5]}")
            srams.append((fields[2], fields[3], fields[4], float(fields[6]) * 1e12))
        else:
            raise RuntimeError(f"unparsed line in the {corner} session: {line}")
    missing = [clock for clock in CLOCKS if clock not in trees]
    if missing:
        raise RuntimeError(f"the {corner} session reports no tree of {', '.join(missing)}")

    registers = {clock: [] for clock in CLOCKS}
    other = {clock: 0 for clock in CLOCKS}
    counted = {clock: 0 for clock in CLOCKS}
    if not listing.exists():
        raise RuntimeError(f"the {corner} session wrote no {listing}")
    for line in listing.read_text().splitlines():
        fields = line.split(" ", 6)
        if len(fields) != 7 or fields[0] not in registers or fields[1] != corner \
                or fields[4] not in ("port", "core"):
            raise RuntimeError(f"unparsed line in {listing}: {line}")
        clock, _, seconds, master, kind, slew, pin = fields
        counted[clock] += 1
        if FLOP.match(master):
            registers[clock].append((float(seconds) * 1e12, pin, kind == "port", float(slew)))
        elif not GATE.match(master):
            other[clock] += 1
    for clock in CLOCKS:
        if counted[clock] != trees[clock]["pins"]:
            raise RuntimeError(f"{listing} holds {counted[clock]} {clock} pins, "
                               f"the session counted {trees[clock]['pins']}")
    return trees, registers, other, srams


def summary(arrivals):
    times = [entry[0] for entry in arrivals]
    early = min(arrivals)
    late = max(arrivals)
    mean = statistics.fmean(times)
    ports = [entry for entry in arrivals if entry[2]]
    port = max(ports, key=lambda entry: abs(entry[0] - mean)) if ports else None
    slew = max(arrivals, key=lambda entry: entry[3])
    return {"count": len(times), "mean": mean, "min": early[0],
            "max": late[0], "skew": late[0] - early[0], "early": early[1], "late": late[1],
            "ports": len(ports), "port_offset": port[0] - mean if port else None,
            "port_pin": port[1] if port else None, "slew": slew[3], "slew_pin": slew[1]}


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock tree insertion delay and skew")
    parser.add_argument("--odb", type=pathlib.Path, default=RESULTS / "6_final.odb")
    parser.add_argument("--spef", type=pathlib.Path,
                        help="parasitics (default: a SPEF of the same name beside the database, "
                             "else the placement estimate)")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/clock/run")
    parser.add_argument("--design", default="hakodate_sic", help="design name of the open-item keys")
    parser.add_argument("--pending", type=pathlib.Path, default=ROOT / "signoff/pending")
    args = parser.parse_args()
    pending = read_pending(args.pending)

    odb = args.odb.resolve()
    if not odb.is_file():
        return verdict(False, f"no database {args.odb}")
    spef = args.spef or args.odb.absolute().with_suffix(".spef")
    if args.spef and not spef.is_file():
        return verdict(False, f"no SPEF {args.spef}")
    if not spef.is_file():
        spef = None
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "session.tcl").write_text(
        "# Generated by scripts/check_clock.py\n" + SESSION.lstrip())

    print(f"database     {odb}")
    print(f"parasitics   {spef if spef else 'placement estimate, clock wires on the clock layer'}")

    # One session per corner
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(len(CORNERS)) as pool:
        futures = {corner: pool.submit(run_session, corner, odb, spef, work) for corner in CORNERS}
        failed = False
        for corner, future in futures.items():
            try:
                sessions[corner] = future.result()
            except Exception as error:
                failed = True
                verdict(False, str(error))
    if failed:
        return 1

    figures = {}
    srams = {}
    for corner, (text, listing, seconds) in sessions.items():
        print(f"session      {CORNERS[corner]} {seconds:.0f} s")
        try:
            trees, registers, other, corner_srams = read_session(corner, text, listing)
        except RuntimeError as error:
            return verdict(False, str(error))
        for clock in CLOCKS:
            tree = trees[clock]
            if not tree["propagated"]:
                return verdict(False, f"{clock} is an ideal clock at {CORNERS[corner]}")
            if tree["repeaters"] == 0 or tree["on_root"] > 0:
                return verdict(False, f"{clock} has no clock tree ({tree['repeaters']} buffers, "
                                      f"{tree['on_root']} sequential cells on the port net)")
            if tree["bare"]:
                return verdict(False, f"{tree['bare']} nets of the {clock} tree have no parasitics "
                                      f"in {spef}")
            if not registers[clock]:
                return verdict(False, f"no flip-flops found on {clock} at {CORNERS[corner]}")
            figures[clock, corner] = summary(registers[clock])
            figures[clock, corner].update(tree, other=other[clock])
        srams[corner] = corner_srams

    # Register arrivals
    print()
    print("Flip-flop clock arrival (ps)")
    print(f"{'clock':<6} {'corner':<6} {'flops':>6} {'mean':>8} {'min':>8} {'max':>8} {'skew':>8}"
          f"  {'buffers':>7} {'delay':>5} {'gates':>5}")
    for clock in CLOCKS:
        for corner in CORNERS:
            entry = figures[clock, corner]
            print(f"{clock:<6} {CORNERS[corner]:<6} {entry['count']:>6} {entry['mean']:>8.1f} "
                  f"{entry['min']:>8.1f} {entry['max']:>8.1f} {entry['skew']:>8.1f}"
                  f"  {entry['repeaters']:>7} {entry['delay']:>5} {entry['gates']:>5}")

    print()
    print("Earliest and latest flop (ps)")
    for clock in CLOCKS:
        for corner in CORNERS:
            entry = figures[clock, corner]
            print(f"{clock:<6} {CORNERS[corner]:<6} earliest {entry['min']:>8.1f}  {entry['early']}")
            print(f"{clock:<6} {CORNERS[corner]:<6} latest   {entry['max']:>8.1f}  {entry['late']}")
            print(f"{clock:<6} {CORNERS[corner]:<6} slowest  {entry['slew']:>8.1f}  {entry['slew_pin']} (slew)")
            if entry["ports"]:
                print(f"{clock:<6} {CORNERS[corner]:<6} port     {entry['port_offset']:>+8.1f}  "
                      f"{entry['port_pin']} (largest offset of {entry['ports']} port registers)")
            if entry["other"]:
                print(f"{clock:<6} {CORNERS[corner]:<6} {entry['other']} registers other than flops left out")

    # SRAM arrivals against the mean of the flops of the same clock
    print()
    print("SRAM clock pin arrival against the flop mean (ps)")
    print(f"{'pin':<44} {'clock':<6}" + "".join(f" {CORNERS[corner]:>8}" for corner in CORNERS))
    offsets = {}
    for corner, entries in srams.items():
        for inst, pin, clock, arrival in entries:
            row = offsets.setdefault((f"{inst}/{pin}", clock), {})
            if arrival is not None and clock in CLOCKS:
                row[corner] = arrival - figures[clock, corner]["mean"]
    if not offsets:
        print("(no SRAM clock pins)")
    for (pin, clock), row in sorted(offsets.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        print(f"{pin:<44} {clock or '-':<6}"
              + "".join(f" {row[corner]:>+8.1f}" if corner in row else f" {'-':>8}" for corner in CORNERS))

    # Limits
    print()
    entry = figures[CHECKED_CLOCK, CHECKED_CORNER]
    corner = CORNERS[CHECKED_CORNER]
    failures = 0
    failures += verdict(entry["mean"] <= INSERTION_LIMIT_PS,
                        f"{CHECKED_CLOCK} insertion delay at {corner} {entry['mean']:.1f} ps "
                        f"(limit {INSERTION_LIMIT_PS:.0f} ps)")
    failures += verdict(entry["skew"] <= SKEW_LIMIT_PS,
                        f"{CHECKED_CLOCK} skew at {corner} {entry['skew']:.1f} ps "
                        f"(limit {SKEW_LIMIT_PS:.0f} ps)")
    failures += goal(entry["delay"] <= DELAY_BUFFER_LIMIT,
                     f"{CHECKED_CLOCK} delay buffers {entry['delay']} (limit {DELAY_BUFFER_LIMIT})",
                     f"check_clock.{args.design}.delay_buffers", pending)
    for clock in CLOCKS:
        leaf = figures[clock, CHECKED_CORNER]["leaf_repeaters"]
        failures += verdict(leaf == 0, f"{clock} repeaters on leaf nets {leaf} (limit 0)")
    ports = [(figures[CHECKED_CLOCK, name]["port_offset"], CORNERS[name]) for name in CORNERS]
    if any(offset is None for offset, _ in ports):
        failures += verdict(False, f"{CHECKED_CLOCK} has no port registers")
    else:
        offset, worst = max(ports, key=lambda item: abs(item[0]))
        failures += verdict(abs(offset) <= PORT_OFFSET_LIMIT_PS,
                            f"{CHECKED_CLOCK} port register offset {offset:+.1f} ps at {worst} "
                            f"(limit {PORT_OFFSET_LIMIT_PS:.0f} ps)")
    slew = max(figures[clock, name]["slew"] for clock in CLOCKS for name in CORNERS)
    failures += verdict(slew <= CLOCK_SLEW_LIMIT_PS,
                        f"clock pin slew {slew:.1f} ps (limit {CLOCK_SLEW_LIMIT_PS:.0f} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        sys.exit(verdict(False, f"{type(error).__name__}: {error}"))
