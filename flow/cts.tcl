# ------------------------------------------------------------------------------
# cts.tcl  Clock tree finishing: balance, port registers, repair
# ------------------------------------------------------------------------------

# ==============================================================================
# Tree walk
# ==============================================================================

# The driving instance of a net, or NULL.
proc ::hsic_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Slow and fast arrival of a rising clock at a pin, in ps, or an empty list.
proc ::hsic_arrival_ps {pin_name {clock clk}} {
  sta::worst_slack_cmd max
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return {} }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow] || ![dict exists $times $clock fast]} { return {} }
  return [list [expr {[dict get $times $clock slow] * 1e12}] [expr {[dict get $times $clock fast] * 1e12}]]
}

# Flop arrivals of a clock by instance name, in ps: {slow fast}
proc ::hsic_flop_arrivals {{clock clk}} {
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    dict set found [[$iterm getInst] getName] \
      [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
  return $found
}

proc ::hsic_mean {values} {
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ==============================================================================
# 1. Constraints against the built tree
# ==============================================================================

set ::clock_tree_built 1
source $::env(HSIC_SDC)
estimate_parasitics -placement

# ==============================================================================
# 2. Stages balanced by size
# ==============================================================================

# Stage by stage from the trunk down, a driver whose output arrives more than
# 4 ps before the upper quartile of its stage at SS takes the next smaller
# size, and one that arrives more than 4 ps after it the next larger. A size
# that leaves its output slower than 45 ps at SS is taken back.
set ::hsic_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

proc ::hsic_resize {inst step} {
  set name [[$inst getMaster] getName]
  regexp {^(BUF|ICG)(x[0-9a-z]+)_(.*)$} $name -> family size suffix
  set sizes [dict get $::hsic_sizes $family]
  set index [lsearch -exact $sizes $family$size]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes]} { return "" }
  set master [[ord::get_db] findMaster [lindex $sizes $next]_$suffix]
  if {$master eq "NULL"} { return "" }
  $inst swapMaster $master
  return $name
}

proc ::hsic_output_pin {inst} {
  return "[$inst getName]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]"
}

proc ::hsic_net_slew {inst} {
  return [get_property [get_pins [::hsic_output_pin $inst]] slew_max]
}

set block [ord::get_db_block]
foreach stage {trunk unit tap group} {
  set drivers {}
  dict for {name inst_stage} $::hsic_stage {
    if {$inst_stage ne $stage} continue
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend drivers $inst }
  }
  set fixed {}
  for {set round 1} {$round <= 6} {incr round} {
    set arrivals {}
    foreach inst $drivers {
      lappend arrivals [list $inst [get_property [get_pins [::hsic_output_pin $inst]] arrival_max_rise]]
    }
    set sorted [lsort -real -index 1 $arrivals]
    set target [lindex $sorted [expr {int(0.75 * ([llength $sorted] - 1))}] 1]
    set changes {}
    foreach entry $arrivals {
      lassign $entry inst arrival
      if {[dict exists $fixed [$inst getName]]} continue
      set step [expr {$arrival < $target - 4.0 ? -1 : ($arrival > $target + 4.0 ? 1 : 0)}]
      if {$step == 0} continue
      set old [::hsic_resize $inst $step]
      if {$old ne ""} { lappend changes [list $inst $old] }
    }
    if {![llength $changes]} break
    estimate_parasitics -placement
    set undone 0
    foreach change $changes {
      lassign $change inst old
      if {[::hsic_net_slew $inst] > 45.0} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        dict set fixed [$inst getName] 1
        incr undone
      }
    }
    if {$undone} { estimate_parasitics -placement }
    utl::info FLW 958 [format "Balance %s round %d: %d drivers resized, %d taken back, target %.1f ps." \
      $stage $round [llength $changes] $undone $target]
  }
}

# ==============================================================================
# 3. SRAM clock pins against their registers
# ==============================================================================

# The flops that drive an SRAM's inputs or capture its outputs, by name,
# through combinational cells.
proc ::hsic_sram_registers {inst} {
  set found {}
  set seen {}
  set queue {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lappend queue [list $net 0]
    } elseif {[$iterm isOutputSignal]} {
      lappend queue [list $net 1]
    }
  }
  set steps 0
  while {[llength $queue] && [incr steps] < 200000} {
    set queue [lassign $queue item]
    lassign $item net forward
    if {[dict exists $seen $forward $net]} continue
    dict set seen $forward $net 1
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
        lappend queue [list $next_net $forward]
      }
    }
  }
  return [dict keys $found]
}

set block [ord::get_db_block]
set flop_arrivals [::hsic_flop_arrivals]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set times {}
  foreach name [::hsic_sram_registers $inst] {
    if {[dict exists $flop_arrivals $name]} { lappend times [lindex [dict get $flop_arrivals $name] 0] }
  }
  foreach pin_name {clk rclk wclk} {
    if {[$inst findITerm $pin_name] eq "NULL"} continue
    set actual [::hsic_arrival_ps "[$inst getName]/$pin_name"]
    if {![llength $actual] || ![llength $times]} {
      utl::info FLW 952 "SRAM [$inst getName]/$pin_name: no arrival or no registers."
      continue
    }
    utl::info FLW 952 [format "SRAM %s/%s: %+.1f ps at SS from the mean of its %d registers." \
      [$inst getName] $pin_name [expr {[lindex $actual 0] - [::hsic_mean $times]}] [llength $times]]
  }
}

# ==============================================================================
# 4. Port registers of clk at the mean arrival
# ==============================================================================

# Registers on port paths of clk: the capture registers of its inputs and
# the launch registers of its outputs. Scan, reset and the other clock's
# ports are left out (the reset has a synchronizer, scan is held in func).
#
# The search walks the netlist in odb, through combinational cells, from
# each input port forward and from each output port backward, and stops at
# sequential cells and SRAMs. (Timing paths would serve too, but reading
# their start points crashed the timer after the tree's edits.)
proc ::hsic_is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc ::hsic_port_registers {} {
  set skip {clk pclk rst_n presetn scan_en scan_mode}
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $skip || [string match scan_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    set steps 0
    while {[llength $queue] && [incr steps] < 20000} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[::hsic_is_stop $inst]} {
          if {![string match ICG* [[$inst getMaster] getName]]} { dict set found [$inst getName] 1 }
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
  # Clock pins by name, as the timer knows them
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $found [[$iterm getInst] getName]]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}

# {pin {corner seconds}} of the clk registers and the mean per corner.
proc ::hsic_clk_latencies {} {
  lassign [::clock_arrival::measure clk] name pins means
  set by_name {}
  dict for {pin corners} $pins {
    dict set by_name [get_full_name $pin] $corners
  }
  return [list $by_name $means]
}

# The largest offset from the mean over the corners, in ps.
proc ::hsic_offset {corners means} {
  set worst 0.0
  dict for {corner time} $corners {
    set offset [expr {($time - [dict get $means $corner]) * 1e12}]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

proc ::hsic_report_ports {label} {
  lassign [::hsic_clk_latencies] latencies means
  set count 0
  set worst_pin -
  set worst 0.0
  set outside 0
  foreach pin [dict keys [::hsic_port_registers]] {
    if {![dict exists $latencies $pin]} continue
    incr count
    set offset [::hsic_offset [dict get $latencies $pin] $means]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
    if {abs($offset) > 25.0} { incr outside }
  }
  set text {}
  dict for {corner time} $means { lappend text [format "%s %.1f ps" $corner [expr {$time * 1e12}]] }
  utl::info FLW 953 [format "%s: clk mean arrival %s; %d port registers, worst offset %+.1f ps (%s), %d beyond 25 ps." \
    $label [join $text {, }] $count $worst $worst_pin $outside]
}

::hsic_report_ports "After the tree"

# The free port branches (the bus stages) are light, so they arrive early.
# Each one whose registers lie more than 15 ps (HSIC_PORT_BRANCH_EARLY)
# before the mean gets a delay buffer at its top, one for the whole branch,
# in up to four rounds.
proc ::hsic_flops_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|ICG|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[$master isSequential]} {
        lappend found [$iterm getName]
      }
    }
  }
  return $found
}

set branch_early 15.0
if {[info exists ::env(HSIC_PORT_BRANCH_EARLY)]} {
  set branch_early $::env(HSIC_PORT_BRANCH_EARLY)
}

# A delay goes in as a BUFx2 in front of the pin that it delays. With
# HSIC_PORT_DELAY_CELLS set (cell names from the fastest to the slowest), a
# pin whose net is already driven by a delay of this step, and by it alone,
# takes that delay's next slower cell in place of a second buffer in a
# chain. Returns the number of buffers added.
set ::hsic_delay_cells {}
if {[info exists ::env(HSIC_PORT_DELAY_CELLS)]} {
  set ::hsic_delay_cells $::env(HSIC_PORT_DELAY_CELLS)
}

proc ::hsic_add_delay {pin_name} {
  set pin [get_pins $pin_name]
  if {[llength $::hsic_delay_cells]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [::hsic_driver $net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver ne "NULL" && $loads == 1 && [string match hsic_port_delay* [$driver getName]]
        && [regexp {^([^_]+)_(.*)$} [[$driver getMaster] getName] -> cell suffix]} {
      set index [lsearch -exact $::hsic_delay_cells $cell]
      if {$index >= 0 && $index + 1 < [llength $::hsic_delay_cells]} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $::hsic_delay_cells [expr {$index + 1}]]_$suffix]
        # the timer's parasitics must follow the new cell before the next
        # insert_buffer (EST-0104 otherwise)
        estimate_parasitics -placement
        return 0
      }
    }
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -buffer_name hsic_port_delay -net_name hsic_port_clk
  return 1
}
set delay_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean_slow [dict get $means slow]
  set latencies {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} { dict set latencies [$iterm getName] $corners }
  }
  set early {}
  dict for {name stage} $::hsic_stage {
    if {$stage ne "ports"} continue
    set inst [$block findInst $name]
    set times {}
    foreach pin_name [::hsic_flops_below [[$inst findITerm Y] getNet]] {
      if {[dict exists $latencies $pin_name]} { lappend times [dict get $latencies $pin_name slow] }
    }
    if {![llength $times]} continue
    set offset [expr {([::hsic_mean $times] - $mean_slow) * 1e12}]
    utl::info FLW 959 [format "Port branch %s round %d: %d registers, %+.1f ps from the mean at SS." \
      $name $round [llength $times] $offset]
    if {$offset < -$branch_early} { lappend early $name }
  }
  if {![llength $early]} break
  foreach name $early {
    incr delay_buffers [::hsic_add_delay $name/A]
  }
  estimate_parasitics -placement
}
# Port registers are handled in groups that share a clock net. The driver
# of a group more than 15 ps from the mean takes the next smaller size when
# the group is early and the next larger when it is late, so that no
# buffer is added on a leaf net. An early group whose driver is at its
# smallest gets a delay buffer in front of the driver.
# With HSIC_PORT_UNDO_DELAY set, a group whose smaller driver was taken
# back for its slew gets the delay buffer in the next round instead, since
# otherwise it is resized and taken back in every round.
set undo_delay [expr {[info exists ::env(HSIC_PORT_UNDO_DELAY)] && $::env(HSIC_PORT_UNDO_DELAY)}]
#
# With HSIC_PORT_TAP_DELAY set, a tap buffer that clocks port registers only,
# one of whose groups is more than 15 ps early, takes a delay at its input
# while its registers' mean is early by more than a branch's window, in
# place of one in front of each of its groups.
# Run C2 put 7 delay buffers under one tap of u_output's port registers and
# 3 under one of u_input's, one or two in front of each clock gate copy.
set tap_delay [expr {[info exists ::env(HSIC_PORT_TAP_DELAY)] && $::env(HSIC_PORT_TAP_DELAY)}]

# The tap buffer that drives a group driver, or NULL.
proc ::hsic_group_tap {driver} {
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
    set parent [::hsic_driver [$iterm getNet]]
    if {$parent ne "NULL" && [dict exists $::hsic_stage [$parent getName]]
        && [dict get $::hsic_stage [$parent getName]] eq "tap"} {
      return $parent
    }
  }
  return NULL
}

set taken_back {}
for {set round 1} {$round <= 6} {incr round} {
  lassign [::hsic_clk_latencies] latencies means
  set mean_slow [dict get $means slow]
  set groups {}
  set port_pins [dict create]
  dict for {pin_name sta_pin} [::hsic_port_registers] {
    if {![dict exists $latencies $pin_name]} continue
    set iterm [sta::sta_to_db_pin $sta_pin]
    dict set port_pins [$iterm getName] [dict get $latencies $pin_name slow]
    dict lappend groups [[$iterm getNet] getName] [dict get $latencies $pin_name slow]
  }
  set taps {}
  if {$tap_delay} {
    set candidates [dict create]
    dict for {net_name times} $groups {
      if {([::hsic_mean $times] - $mean_slow) * 1e12 >= -15.0} continue
      set driver [::hsic_driver [[ord::get_db_block] findNet $net_name]]
      if {$driver eq "NULL"} continue
      set tap [::hsic_group_tap $driver]
      if {$tap ne "NULL"} { dict set candidates [$tap getName] $tap }
    }
    dict for {tap_name tap} $candidates {
      set times {}
      set only_ports 1
      foreach pin_name [::hsic_flops_below [[$tap findITerm Y] getNet]] {
        if {![dict exists $port_pins $pin_name]} {
          set only_ports 0
          break
        }
        lappend times [dict get $port_pins $pin_name]
      }
      if {!$only_ports || ![llength $times]} continue
      set offset [expr {([::hsic_mean $times] - $mean_slow) * 1e12}]
      if {$offset < -$branch_early} {
        lappend taps $tap_name
        utl::info FLW 957 [format "Port tap %s round %d: %d registers, %+.1f ps from the mean at SS." \
          $tap_name $round [llength $times] $offset]
      }
    }
  }
  set changes {}
  set delays {}
  dict for {net_name times} $groups {
    set offset [expr {([::hsic_mean $times] - $mean_slow) * 1e12}]
    if {abs($offset) <= 15.0} continue
    set driver [::hsic_driver [[ord::get_db_block] findNet $net_name]]
    if {$driver eq "NULL"} continue
    if {[llength $taps]} {
      set tap [::hsic_group_tap $driver]
      if {$tap ne "NULL" && [lsearch -exact $taps [$tap getName]] >= 0} continue
    }
    if {$undo_delay && $offset < 0 && [dict exists $taken_back [$driver getName]]} {
      lappend delays [::hsic_output_pin $driver]
      continue
    }
    set old [::hsic_resize $driver [expr {$offset < 0 ? -1 : 1}]]
    if {$old ne ""} {
      lappend changes [list $driver $old]
    } elseif {$offset < 0} {
      lappend delays [::hsic_output_pin $driver]
    }
  }
  if {![llength $changes] && ![llength $delays] && ![llength $taps]} break
  estimate_parasitics -placement
  foreach tap_name $taps {
    incr delay_buffers [::hsic_add_delay $tap_name/A]
  }
  foreach pin_name $delays {
    incr delay_buffers [::hsic_add_delay [string map {/GCLK /CLK /Y /A} $pin_name]]
  }
  foreach change $changes {
    lassign $change inst old
    if {[::hsic_net_slew $inst] > 45.0} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      dict set taken_back [$inst getName] 1
    }
  }
  estimate_parasitics -placement
  utl::info FLW 954 "Port register round $round: [llength $changes] drivers resized, [llength $delays] delayed[expr {$tap_delay ? ", [llength $taps] taps delayed" : ""}]."
}

utl::info FLW 970 "Port registers delayed by $delay_buffers buffers."
::hsic_report_ports "After balancing"

# ==============================================================================
# 5. Scan chains by clock leaf
# ==============================================================================

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# ==============================================================================
# 6. Timing repair
# ==============================================================================

# Slew and capacitance first (scan_en reaches every flop), then timing.
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

::hsic_report_ports "After repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
