# ------------------------------------------------------------------------------
# cts.tcl  Clock script, part 2: SRAM clocks, port registers, timing repair
# ------------------------------------------------------------------------------

# Runs after the tree builder (pre_cts.tcl is part 1). Steps:
#   1. the constraints are read again, so the port budgets count from the
#      mean arrival of the built tree;
#   2. delay buffers that keep their flops later than the mean are removed;
#   3. clock pins far from their leaf buffer get a copy of it nearby;
#   4. each SRAM clock pin gets a leaf buffer of its own, fed from the net
#      of its branch whose arrival matches the flops around the SRAM;
#   5. port registers of clk that arrive early are delayed by a buffer on
#      their clock pin, and late ones move up one level of the tree;
#   6. the scan chains are reordered by clock leaf;
#   7. timing repair (setup and hold, both corners loaded) and legalization.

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
# 2. Delay buffers trimmed
# ==============================================================================

# The builder balances the gated branches against the free one with chains
# of delay buffers and overshoots, so that the free branch ends some 60 ps
# after the mean. Each chain loses buffers at its end while the flops below
# it stay later than the mean of their clock by half a buffer or more.

# Flops below a net, through the tree's buffers and clock gates
proc ::hsic_flops_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[$master isSequential]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set clock_arrivals {}
set clock_means {}
foreach clock {clk pclk} {
  dict set clock_arrivals $clock [::hsic_flop_arrivals $clock]
  dict set clock_means $clock [::hsic_mean [lmap {name times} [dict get $clock_arrivals $clock] {lindex $times 0}]]
}

# Chains: delay buffers from the top down, ending on one whose output
# drives no other delay buffer
set chains {}
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} continue
  incr delay_buffers
  set end 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} { set end 0 }
  }
  if {!$end} continue
  set chain [list $inst]
  while {1} {
    set net [[[lindex $chain 0] findITerm A] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [::hsic_driver $net]
    if {$loads != 1 || $driver eq "NULL" || ![string match delaybuf* [$driver getName]]} break
    set chain [linsert $chain 0 $driver]
  }
  lappend chains $chain
}

set cuts {}
foreach chain $chains {
  set last [lindex $chain end]
  set below [::hsic_flops_below [[$last findITerm Y] getNet]]
  set clock ""
  set times {}
  foreach candidate {clk pclk} {
    foreach name $below {
      if {[dict exists $clock_arrivals $candidate $name]} {
        lappend times [lindex [dict get $clock_arrivals $candidate $name] 0]
        set clock $candidate
      }
    }
    if {[llength $times]} break
  }
  if {![llength $times]} continue
  set top [::hsic_arrival_ps "[[lindex $chain 0] getName]/A" $clock]
  set bottom [::hsic_arrival_ps "[$last getName]/Y" $clock]
  if {![llength $top] || ![llength $bottom]} continue
  set step [expr {([lindex $bottom 0] - [lindex $top 0]) / [llength $chain]}]
  set excess [expr {[::hsic_mean $times] - [dict get $clock_means $clock]}]
  if {$step <= 0 || $excess < 0.5 * $step} continue
  set count [expr {min([llength $chain], int(floor($excess / $step + 0.5)))}]
  lappend cuts [lrange $chain end-[expr {$count - 1}] end]
}

# Loads of each cut move to the input of its first buffer
set removed 0
foreach cut $cuts {
  set source [[[lindex $cut 0] findITerm A] getNet]
  set output [[[lindex $cut end] findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $source
  }
  foreach inst $cut {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 957 "Removed $removed of $delay_buffers delay buffers from [llength $cuts] of [llength $chains] chains."
estimate_parasitics -placement

# ==============================================================================
# 3. Long leaf nets split
# ==============================================================================

# The builder leaves some leaf nets with clock pins far from their driver,
# whose slew then misses the limit once routed. Sinks more than 40 um from
# the driver are grouped within 20 um of each other, and each group gets a
# copy of the leaf buffer beside it, fed from the leaf buffer's own input.
# The copy sits at the same depth, where a repeater on the wire would add
# a stage to part of the leaf only.
set block [ord::get_db_block]
set split_limit   [ord::microns_to_dbu 40.0]
set split_radius  [ord::microns_to_dbu 20.0]
set split_nets    0
set split_buffers 0
set leaf_nets {}
foreach clock_port {clk pclk} {
  set queue [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] || [string match ICG* $master]} {
        set out [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} { lappend leaf_nets [list $net $sinks] }
  }
}

foreach leaf $leaf_nets {
  lassign $leaf net sinks
  set driver [::hsic_driver $net]
  if {$driver eq "NULL"} continue
  set driver_master [[$driver getMaster] getName]
  if {[string match BUF* $driver_master]} {
    set feed [[$driver findITerm A] getNet]
    set copy_master [$driver getMaster]
  } else {
    # A clock gate drives the leaf: the group gets a buffer below it.
    set feed $net
    set copy_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  }
  set output [expr {[string match ICG* $driver_master] ? [$driver findITerm GCLK] : [$driver findITerm Y]}]
  lassign [$output getAvgXY] ok dx dy
  set remaining {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend remaining [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  set split 0
  while {[llength $remaining]} {
    set remaining [lsort -integer -decreasing -index 3 $remaining]
    lassign [lindex $remaining 0] seed sx sy distance
    if {$distance <= $split_limit} break
    set group {}
    set rest {}
    foreach sink $remaining {
      lassign $sink iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= $split_radius} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set remaining $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set name "hsic_leaf_split_[incr split_buffers]"
    set copy [odb::dbInst_create $block $copy_master $name]
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "${name}_clk"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set split 1
  }
  incr split_nets $split
}
utl::info FLW 956 "Split $split_nets long leaf nets with $split_buffers leaf buffers."
estimate_parasitics -placement

# ==============================================================================
# 4. SRAM clock pins on the register tree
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

# Feeds of a branch: {net arrival_slow x y} for each net that drives a tree
# buffer, with the arrival at that buffer's input.
proc ::hsic_feeds {root} {
  set found {}
  foreach net [::hsic_branch_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]]} continue
      set arrival [::hsic_arrival_ps "[$load getName]/A"]
      if {![llength $arrival]} continue
      set driver [::hsic_driver $net]
      set place [expr {$driver eq "NULL" ? [$load getLocation] : [$driver getLocation]}]
      lappend found [list $net [lindex $arrival 0] {*}$place]
      break
    }
  }
  return $found
}

# Delay from a leaf buffer's input to its flops, at the slow corner, as the
# median over the leaf buffers of a branch.
proc ::hsic_leaf_stage {root flops} {
  set stages {}
  foreach net [::hsic_branch_nets $root] {
    set driver [::hsic_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [::hsic_arrival_ps "[$driver getName]/A"]
    if {![llength $input]} continue
    set times {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $flops $name]} {
        lappend times [lindex [dict get $flops $name] 0]
      }
    }
    if {[llength $times]} { lappend stages [expr {[::hsic_mean $times] - [lindex $input 0]}] }
  }
  if {![llength $stages]} { return 45.0 }
  return [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]]
}

# The feed whose predicted arrival is nearest the target. A distance of
# 10 um weighs as 1 ps, so that a far feed wins only on arrival.
proc ::hsic_pick_feed {feeds stage target px py} {
  set best {}
  set best_cost 1e30
  foreach feed $feeds {
    lassign $feed net arrival fx fy
    set distance [ord::dbu_to_microns [expr {abs($fx - $px) + abs($fy - $py)}]]
    set cost [expr {abs($arrival + $stage - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $feed
      set best_cost $cost
    }
  }
  return $best
}

# Each SRAM clock pin gets a leaf buffer of its own beside it. Its feed is
# the net of its own gated or free branch whose arrival, plus one leaf
# stage, is nearest the mean arrival of the flops that drive and capture
# the SRAM.
set block [ord::get_db_block]
set flop_arrivals [::hsic_flop_arrivals]
set sram_leaves {}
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

  set times {}
  foreach name [::hsic_sram_registers $inst] {
    if {[dict exists $flop_arrivals $name]} { lappend times [lindex [dict get $flop_arrivals $name] 0] }
  }
  set feeds [::hsic_feeds $root]
  if {![llength $times] || ![llength $feeds]} {
    $pin connect $root
    utl::info FLW 952 "SRAM $inst_name/$pin_name on $net_name ([llength $times] flops, [llength $feeds] feeds)."
    continue
  }
  set target [::hsic_mean $times]
  set stage [::hsic_leaf_stage $root $flop_arrivals]
  set feed [::hsic_pick_feed $feeds $stage $target $px $py]
  set feed_net [lindex $feed 0]
  $pin connect $feed_net
  lassign [$inst getLocation] mx my
  set side [expr {$px - $mx < [[$inst getMaster] getWidth] / 2 ? -3.0 : 3.0}]
  lappend leaf_buffers [list $inst_name $pin_name \
    [expr {[ord::dbu_to_microns $px] + $side}] [ord::dbu_to_microns $py]]
  dict set sram_leaves $inst_name/$pin_name [list $feeds $stage $target $px $py [lindex $feed 1] \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The buffers go in once the connections are made and the parasitics are
# estimated again, since the resizer refuses a changed netlist before that.
estimate_parasitics -placement
foreach entry $leaf_buffers {
  lassign $entry inst_name pin_name bx by
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $inst_name/$pin_name] \
    -location [list $bx $by] -buffer_name hsic_sram_clkbuf -net_name hsic_sram_clk
}
estimate_parasitics -placement

# The prediction misses by the wire to the new buffer, so each pin that
# lands more than 15 ps from its target moves its buffer to the untried feed
# that the measured miss points to, up to three times, and ends on the
# feed that measured best.
set tried {}
for {set round 1} {$round <= 4} {incr round} {
  set moves {}
  dict for {pin_name leaf} $sram_leaves {
    lassign $leaf feeds stage target px py predicted
    set actual [::hsic_arrival_ps $pin_name]
    if {![llength $actual]} {
      utl::error FLW 955 "SRAM clock pin $pin_name has no clk arrival."
    }
    set buffer [::hsic_driver [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]]
    set input [$buffer findITerm A]
    set miss [expr {[lindex $actual 0] - $target}]
    dict set tried $pin_name [$input getNet] [list $miss $predicted]
    if {abs($miss) <= 15.0} continue
    set untried {}
    foreach feed $feeds {
      if {![dict exists $tried $pin_name [lindex $feed 0]]} { lappend untried $feed }
    }
    set bias [expr {[lindex $actual 0] - $predicted - $stage}]
    set feed [::hsic_pick_feed $untried [expr {$stage + $bias}] $target $px $py]
    if {$round == 4 || ![llength $feed]} {
      # Back to the best measured feed
      set best_miss 1e30
      dict for {net record} [dict get $tried $pin_name] {
        if {abs([lindex $record 0]) < $best_miss} {
          set best_miss [expr {abs([lindex $record 0])}]
          set feed [list $net [lindex $record 1]]
        }
      }
    }
    if {[lindex $feed 0] eq [$input getNet]} continue
    lappend moves [list $input [lindex $feed 0]]
    dict set sram_leaves $pin_name [lreplace $leaf 5 5 [lindex $feed 1]]
  }
  if {![llength $moves]} break
  foreach move $moves {
    lassign $move input net
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
}

dict for {pin_name leaf} $sram_leaves {
  lassign $leaf feeds stage target px py predicted count early late
  set actual [::hsic_arrival_ps $pin_name]
  set buffer [::hsic_driver [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]]
  utl::info FLW 952 [format "SRAM %s from %s: %+.1f ps at SS from the mean of its %d flops (%.1f ps, spread %.1f to %.1f)." \
    $pin_name [[[$buffer findITerm A] getNet] getName] [expr {[lindex $actual 0] - $target}] \
    $count $target $early $late]
}

# ==============================================================================
# 5. Port registers of clk at the mean arrival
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
# that arrives early gets one buffer in front of it. A late group behind
# such a buffer loses it again; any other late group takes its clock from
# the net above whose arrival is nearest to the target; where the group is
# only part of its net's load, it first gets a buffer of its own.
set delay_cell BUFx4_ASAP7_75t_L
for {set round 1} {$round <= 8} {incr round} {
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
      if {[string match hsic_port_delay* [$mover getName]]} {
        lappend moves [list $mover remove]
        incr changed
        continue
      }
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
    # One level of the tree is worth 30 to 40 ps, so the move takes the net
    # nearest the target, and a group left early gets a delay buffer in the
    # next round.
    set target [expr {$input_arrival - $offset * 1e-12}]
    set best NULL
    set best_error 1.0
    foreach candidate [::hsic_ancestors $source_net] {
      lassign $candidate candidate_net candidate_arrival
      if {abs($candidate_arrival - $target) < $best_error} {
        set best $candidate_net
        set best_error [expr {abs($candidate_arrival - $target)}]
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
    if {$net eq "remove"} {
      set source [$input getNet]
      set output [[$mover findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbInst_destroy $mover
      odb::dbNet_destroy $output
      continue
    }
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  utl::info FLW 954 "Port register round $round: $changed groups changed, [llength $moves] moved up the tree or lost their delay."
  if {$changed == 0} break
}

::hsic_report_ports "After balancing"

# ==============================================================================
# 6. Scan chains by clock leaf
# ==============================================================================

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# ==============================================================================
# 7. Timing repair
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
