# ------------------------------------------------------------------------------
# cts.tcl  Clock script, part 2: SRAM clocks, port registers, timing repair
# ------------------------------------------------------------------------------

# Runs after the tree builder (pre_cts.tcl is part 1). Steps:
#   1. each SRAM clock pin joins the register leaf net of its own clock
#      branch that is driven nearest to it;
#   2. the constraints are read again, so the port budgets count from the
#      mean arrival of the built tree;
#   3. port registers of clk that arrive early are delayed by a buffer on
#      their clock pin, and late ones move up one level of the tree;
#   4. timing repair (setup and hold, both corners loaded) and legalization.

# ==============================================================================
# Tree walk
# ==============================================================================

# The nets of a clock branch: the net itself and every net below it through
# the tree's buffers and inverters (not through clock gates).
proc ::hsic_branch_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# The driving instance of a net, or NULL.
proc ::hsic_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# True when the net drives at least one flip-flop clock pin.
proc ::hsic_drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ==============================================================================
# 1. SRAM clock pins on the register tree
# ==============================================================================

set block [ord::get_db_block]
set leaf_buffers {}
foreach entry $::hsic_sram_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$inst eq "NULL" || $root eq "NULL"} {
    utl::error FLW 951 "SRAM $inst_name or its clock net $net_name is gone."
  }
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] ok px py
  set best NULL
  set best_distance 1e30
  foreach net [::hsic_branch_nets $root] {
    if {![::hsic_drives_flops $net]} continue
    set driver [::hsic_driver $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    $pin connect $root
    utl::info FLW 952 "SRAM $inst_name/$pin_name on $net_name, which has no tree."
    continue
  }
  # A leaf buffer of its own beside the pin, fed from the net that feeds the
  # nearest leaf buffer, so that the pin sits at the depth of the flops.
  set leaf_driver [::hsic_driver $best]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
    $pin connect $best
    utl::info FLW 952 "SRAM $inst_name/$pin_name on [$best getName], driven by a clock gate."
    continue
  }
  set feed [[$leaf_driver findITerm A] getNet]
  $pin connect $feed
  lassign [$inst getLocation] mx my
  set side [expr {$px - $mx < [[$inst getMaster] getWidth] / 2 ? -3.0 : 3.0}]
  lappend leaf_buffers [list $inst_name $pin_name [[$leaf_driver getMaster] getName] \
    [expr {[ord::dbu_to_microns $px] + $side}] [ord::dbu_to_microns $py] [$feed getName]]
}

# The buffers go in once the connections are made and the parasitics are
# estimated again, since the resizer refuses a changed netlist before that.
estimate_parasitics -placement
foreach entry $leaf_buffers {
  lassign $entry inst_name pin_name master bx by feed
  insert_buffer -buffer_cell $master -load_pins [get_pins $inst_name/$pin_name] \
    -location [list $bx $by] -buffer_name hsic_sram_clkbuf -net_name hsic_sram_clk
  utl::info FLW 952 [format "SRAM %s/%s fed from %s through a leaf buffer at (%.1f, %.1f)." \
    $inst_name $pin_name $feed $bx $by]
}

# ==============================================================================
# 2. Constraints against the built tree
# ==============================================================================

set ::clock_tree_built 1
source $::env(HSIC_SDC)
estimate_parasitics -placement

# ==============================================================================
# 3. Port registers of clk at the mean arrival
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
  set worst 0.0
  set outside 0
  foreach pin [dict keys [::hsic_port_registers]] {
    if {![dict exists $latencies $pin]} continue
    incr count
    set offset [::hsic_offset [dict get $latencies $pin] $means]
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {abs($offset) > 25.0} { incr outside }
  }
  set text {}
  dict for {corner time} $means { lappend text [format "%s %.1f ps" $corner [expr {$time * 1e12}]] }
  utl::info FLW 953 [format "%s: clk mean arrival %s; %d port registers, worst offset %+.1f ps, %d beyond 25 ps." \
    $label [join $text {, }] $count $worst $outside]
}

::hsic_report_ports "After the tree"

# The slow-corner late arrival of a rising clock at a pin, in seconds, or
# an empty string where the clock does not reach it.
proc ::hsic_pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} { return "" }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::edges $vertex rise max]
  if {![dict exists $times {clk slow rise}]} { return "" }
  return [dict get $times {clk slow rise}]
}

# The nets above a clock net through buffers, nearest first, each with the
# arrival at the buffer input that it feeds: {net seconds}.
proc ::hsic_ancestors {net} {
  set found {}
  for {set i 0} {$i < 16} {incr i} {
    set driver [::hsic_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set arrival [::hsic_pin_arrival "[$driver getName]/A"]
    if {$arrival eq ""} break
    set net [$input getNet]
    lappend found [list $net $arrival]
  }
  return $found
}

# Port registers are handled in groups that share a clock net. A group
# that arrives early gets one buffer in front of it. A late group takes its
# clock from the net above whose arrival is nearest to the mean; where the
# group is only part of its net's load, it first gets a buffer of its own.
set delay_cell BUFx4_ASAP7_75t_L
for {set round 1} {$round <= 6} {incr round} {
  lassign [::hsic_clk_latencies] latencies means
  set mean_slow [dict get $means slow]
  set groups {}
  dict for {pin_name sta_pin} [::hsic_port_registers] {
    if {![dict exists $latencies $pin_name]} continue
    set iterm [sta::sta_to_db_pin $sta_pin]
    dict lappend groups [[$iterm getNet] getName] [list $sta_pin $iterm [dict get $latencies $pin_name slow]]
  }
  set changed 0
  set moves {}
  dict for {net_name members} $groups {
    set net [[ord::get_db_block] findNet $net_name]
    set sum 0.0
    foreach member $members { set sum [expr {$sum + [lindex $member 2]}] }
    set arrival [expr {$sum / [llength $members]}]
    set offset [expr {($arrival - $mean_slow) * 1e12}]
    if {abs($offset) <= 15.0} continue
    set pins {}
    foreach member $members { lappend pins [lindex $member 0] }
    if {$offset < 0} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pins \
        -buffer_name hsic_port_delay -net_name hsic_port_clk
      incr changed
      continue
    }
    # A late group: the buffer whose input moves up, and its input's arrival
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks == [llength $members]} {
      set mover [::hsic_driver $net]
      if {$mover eq "NULL" || ![string match BUF* [[$mover getMaster] getName]]} continue
      set source_net [[$mover findITerm A] getNet]
      set input_arrival [::hsic_pin_arrival "[$mover getName]/A"]
      if {$input_arrival eq ""} continue
    } else {
      insert_buffer -buffer_cell [[[::hsic_driver $net] getMaster] getName] -load_pins $pins \
        -buffer_name hsic_port_clkbuf -net_name hsic_port_clk
      set mover [::hsic_driver [[lindex $members 0 1] getNet]]
      set source_net $net
      set input_arrival [expr {$arrival - 20e-12}]
    }
    # One level of the tree is worth 30 to 40 ps, so the move takes the
    # latest net that is not later than the target, and an early group gets
    # a delay buffer in the next round.
    set target [expr {$input_arrival - $offset * 1e-12}]
    set best NULL
    set best_arrival -1.0
    foreach candidate [::hsic_ancestors $source_net] {
      lassign $candidate candidate_net candidate_arrival
      if {$candidate_arrival <= $target + 5e-12 && $candidate_arrival > $best_arrival} {
        set best $candidate_net
        set best_arrival $candidate_arrival
      }
    }
    if {$best ne "NULL" && $best ne $source_net} {
      lappend moves [list $mover $best]
    }
    incr changed
  }
  # Netlist edits by odb come after the resizer's, which refuses a netlist
  # changed under its parasitics.
  estimate_parasitics -placement
  foreach move $moves {
    lassign $move mover net
    set input [$mover findITerm A]
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  utl::info FLW 954 "Port register round $round: $changed groups changed, [llength $moves] moved up the tree."
  if {$changed == 0} break
}

::hsic_report_ports "After balancing"

# ==============================================================================
# 4. Timing repair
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
