# ------------------------------------------------------------------------------
# sram_clock_stages.tcl  Probe: SRAM clocks and their registers by stage
# ------------------------------------------------------------------------------
# Written for runs/clock_tree.rst, section 12. Run from the flow installation with
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=BUILD/flow \
#     FLOW_VARIANT=base PROBE_STAGE=4_cts run RUN_SCRIPT=runs/probes/sram_clock_stages.tcl
# or FLOW_VARIANT=eco PROBE_STAGE=6_final for the final database with its SPEF, and
# PROBE_REFERENCES set to clock pins, separated by commas, to time those pins too
# (write $$ for each $ of a register name on the make command line).
# Arrivals are those of the port budgets (midway between early and late) at SS and FF.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PROBE_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  source /opt/signoff/sdc.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  set_wire_rc -clock -layer $::env(HSIC_CLOCK_LAYER)
  set ::clock_tree_built 1
  source $::env(HSIC_SDC)
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# ==============================================================================
# Tree walk
# ==============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_pin {inst} {
  return "[$inst getName]/[expr {[is_gate $inst] ? "GCLK" : "Y"}]"
}

proc input_iterm {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc size_of {inst} {
  return [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""]
}

# Drivers from a clock pin up to the port, nearest first
proc drivers_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    lappend found $driver
    set input [input_iterm $driver]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $found
}

# Slow and fast arrival of a rising clk at a pin in ps, or 0 where clk has none
proc arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $pin_name]]
  if {$pin eq ""} { return {0.0 0.0} }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} { return {0.0 0.0} }
  return [list [expr {[dict get $times clk slow] * 1e12}] [expr {[dict get $times clk fast] * 1e12}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ==============================================================================
# Register arrivals
# ==============================================================================

lassign [::clock_arrival::measure clk] name pins means
set flops {}
set flop_iterms {}
dict for {pin corners} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set inst_name [[$iterm getInst] getName]
  dict set flops $inst_name [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  dict set flop_iterms $inst_name $iterm
}
puts [format "MEAN slow %.1f fast %.1f flops %d" [expr {[dict get $means slow] * 1e12}] \
  [expr {[dict get $means fast] * 1e12}] [dict size $flops]]

# Registers that launch into an SRAM (backward from its inputs) or capture
# from it (forward from its outputs), through combinational cells
proc sram_registers {inst forward} {
  set found {}
  set seen {}
  set queue {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$forward ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend queue $net }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set other [$iterm getInst]
      set master [$other getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} { dict set found [$other getName] 1 }
        continue
      }
      foreach next [$other getITerms] {
        if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} continue
        lappend queue $next_net
      }
    }
  }
  return [dict keys $found]
}

# Mean slow arrival of a register set at the outputs of its trunk, unit and
# tap stages and at the flops, with the earliest and latest flop
proc stage_means {names} {
  global flops flop_iterms
  set trunk {}
  set unit {}
  set tap {}
  set flop {}
  foreach name $names {
    if {![dict exists $flops $name]} continue
    set chain [drivers_above [dict get $flop_iterms $name]]
    lappend trunk [lindex [arrival [output_pin [lindex $chain end-1]]] 0]
    lappend unit  [lindex [arrival [output_pin [lindex $chain end-2]]] 0]
    lappend tap   [lindex [arrival [output_pin [lindex $chain end-3]]] 0]
    lappend flop  [lindex [dict get $flops $name] 0]
  }
  return [list [llength $flop] [mean $trunk] [mean $unit] [mean $tap] [mean $flop] \
            [tcl::mathfunc::min {*}$flop] [tcl::mathfunc::max {*}$flop]]
}

# ==============================================================================
# SRAM clock pins
# ==============================================================================

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set launch  [sram_registers $inst 0]
  set capture [sram_registers $inst 1]
  set slow {}
  set fast {}
  foreach name [lsort -unique [concat $launch $capture]] {
    if {![dict exists $flops $name]} continue
    lappend slow [lindex [dict get $flops $name] 0]
    lappend fast [lindex [dict get $flops $name] 1]
  }
  foreach pin_name {clk rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    lassign [arrival [$iterm getName]] pin_slow pin_fast
    puts [format "SRAM %s pin slow %.1f fast %.1f | regs %d mean slow %.1f fast %.1f | offset slow %+.1f fast %+.1f" \
      [$iterm getName] $pin_slow $pin_fast [llength $slow] [mean $slow] [mean $fast] \
      [expr {$pin_slow - [mean $slow]}] [expr {$pin_fast - [mean $fast]}]]

    set chain [drivers_above $iterm]
    set feed [lindex $chain 0]
    set trunk [lindex $chain 1]
    lassign [$feed getLocation] feed_x feed_y
    lassign [$trunk getLocation] trunk_x trunk_y
    puts [format "  feed %s %s in %.1f out %.1f, %s %s out %.1f, %.1f um apart" \
      [$feed getName] [size_of $feed] [lindex [arrival [[input_iterm $feed] getName]] 0] \
      [lindex [arrival [output_pin $feed]] 0] [$trunk getName] [size_of $trunk] \
      [lindex [arrival [output_pin $trunk]] 0] \
      [expr {(abs($feed_x - $trunk_x) + abs($feed_y - $trunk_y)) / 1000.0}]]
    foreach {label names} [list launch $launch capture $capture] {
      lassign [stage_means $names] count trunk_out unit_out tap_out flop_out earliest latest
      puts [format "  %-7s %3d regs: trunk %.1f unit %.1f tap %.1f flop %.1f (%.1f to %.1f)" \
        $label $count $trunk_out $unit_out $tap_out $flop_out $earliest $latest]
    }
  }
}

# ==============================================================================
# Root, trunk and port branch drivers
# ==============================================================================

foreach inst [$block getInsts] {
  if {![regexp {^hsic_clk_(root|trunk|sramtrunk|ports)} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} { incr loads }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  lassign [$inst getLocation] x y
  puts [format "DRIVER %-20s %-7s at (%6.1f, %6.1f) loads %2d span %6.1f um in %.1f out %.1f" \
    [$inst getName] [size_of $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $loads $span \
    [lindex [arrival "[$inst getName]/A"] 0] [lindex [arrival "[$inst getName]/Y"] 0]]
}

# ==============================================================================
# Delay buffers
# ==============================================================================

# As the clock check counts them: a repeater of the tree whose output drives
# exactly one cell, and that cell a repeater or a gate.
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|INV|HB|ICG)} [[$load getMaster] getName]]} continue
  puts [format "DELAY %-22s %-6s in %.1f out %.1f -> %s (%s)" [$inst getName] [size_of $inst] \
    [lindex [arrival "[$inst getName]/A"] 0] [lindex [arrival [output_pin $inst]] 0] \
    [$load getName] [size_of $load]]
}

# ==============================================================================
# Reference registers of the port budgets
# ==============================================================================

set references [expr {[info exists ::env(PROBE_REFERENCES)] ? $::env(PROBE_REFERENCES) : ""}]
foreach pin_name [split $references ,] {
  puts [format "REFERENCE %s slow %.1f fast %.1f" $pin_name {*}[arrival $pin_name]]
}
