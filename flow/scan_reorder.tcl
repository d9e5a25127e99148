# ------------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock leaf
# ------------------------------------------------------------------------------

# Sourced by cts.tcl once the tree is built and before hold repair. Each
# chain keeps its flops, its first and last unit and its scan ports, and is
# traced from the netlist, so that a rerun of the stage from the placed
# database needs no listing.

set block [ord::get_db_block]

proc ::hsic_scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The scan input reached from a net through buffers, as {iterm nets},
# where nets lists the buffered nets passed on the way.
proc ::hsic_scan_next {net} {
  set found {}
  set passed {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
          lappend passed $out
        }
      }
    }
  }
  return [list $found $passed]
}

proc ::hsic_scan_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ==============================================================================
# Chains from the netlist
# ==============================================================================

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 961 "scan_in\[$chain\] is missing or unconnected."
  }
  set net [$scan_in getNet]
  set flops {}
  while {1} {
    lassign [::hsic_scan_next $net] found passed
    if {[llength $found] == 0} break
    if {[llength $found] > 1} {
      utl::error FLW 962 "Chain $chain forks after [llength $flops] flops."
    }
    set inst [[lindex $found 0] getInst]
    lappend flops $inst
    if {[llength $flops] > 100000} {
      utl::error FLW 963 "Chain $chain does not end."
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 963 "Chain $chain ends on [$inst getName] without an output."
    }
  }
  if {![llength $flops]} {
    utl::error FLW 964 "Chain $chain holds no flop."
  }
  dict set chains $chain $flops
}

# ==============================================================================
# Clock leaf and arrival of every flop
# ==============================================================================

# Arrival in ps at the slow and fast corners, by instance name
set arrivals {}
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    dict set arrivals [[$iterm getInst] getName] \
      [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
}

# Places in um
set places {}
dict for {chain flops} $chains {
  foreach inst $flops {
    dict set places $inst [::hsic_scan_center $inst]
  }
}

# A step to a flop that is clocked later than the one before it costs hold
# buffers, so each picosecond of it weighs as much as this length (um).
set late_weight 1.0

proc ::hsic_lateness {from to} {
  if {![llength $from] || ![llength $to]} { return 0.0 }
  lassign $from slow_from fast_from
  lassign $to slow_to fast_to
  return [expr {max(0.0, $slow_to - $slow_from, $fast_to - $fast_from)}]
}

proc ::hsic_scan_arrival {arrivals inst} {
  set name [$inst getName]
  return [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : {}}]
}

# ==============================================================================
# Order within each chain
# ==============================================================================

# A unit is one flop, or the stages of one synchronizer in their order. The
# first and the last unit of a chain stay where they are.
set listing {}
set lengths {}
set steps_before 0
set steps_after 0
set rewired 0
dict for {chain flops} $chains {
  set units {}
  set previous ""
  foreach inst $flops {
    set group ""
    regexp {^(.*\mu_\w*sync)\.} [$inst getName] -> group
    if {$group ne "" && $group eq $previous} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
    set previous $group
  }

  # Leaf changes along the old order
  set leaf_of {}
  foreach inst $flops {
    dict set leaf_of $inst [[[$inst findITerm CLK] getNet] getName]
  }
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[dict get $leaf_of [lindex $flops $i]] ne [dict get $leaf_of [lindex $flops [expr {$i - 1}]]]} {
      incr steps_before
    }
  }

  set order [list [lindex $units 0]]
  if {[llength $units] > 2} {
    set last_unit [lindex $units end]
    set groups {}
    foreach unit [lrange $units 1 end-1] {
      dict lappend groups [dict get $leaf_of [lindex $unit 0]] $unit
    }
    set current [lindex $order end end]
    while {[dict size $groups]} {
      # Next leaf: nearest, with a penalty for a later clock
      lassign [dict get $places $current] cx cy
      set here [::hsic_scan_arrival $arrivals $current]
      set best ""
      set best_cost 1e30
      dict for {leaf members} $groups {
        set there [::hsic_scan_arrival $arrivals [lindex $members 0 0]]
        set penalty [expr {$late_weight * [::hsic_lateness $here $there]}]
        foreach unit $members {
          lassign [dict get $places [lindex $unit 0]] x y
          set cost [expr {abs($x - $cx) + abs($y - $cy) + $penalty}]
          if {$cost < $best_cost} {
            set best $leaf
            set best_cost $cost
          }
        }
      }
      # Within the leaf: nearest neighbour
      set members [dict get $groups $best]
      dict unset groups $best
      while {[llength $members]} {
        lassign [dict get $places $current] cx cy
        set pick 0
        set pick_distance 1e30
        for {set i 0} {$i < [llength $members]} {incr i} {
          lassign [dict get $places [lindex $members $i 0]] x y
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $pick_distance} {
            set pick $i
            set pick_distance $distance
          }
        }
        lappend order [lindex $members $pick]
        set current [lindex $members $pick end]
        set members [lreplace $members $pick $pick]
      }
    }
    lappend order $last_unit
  } elseif {[llength $units] == 2} {
    lappend order [lindex $units 1]
  }
  set new_flops [concat {*}$order]
  if {[llength $new_flops] != [llength $flops]} {
    utl::error FLW 965 "Chain $chain lost flops in the reorder."
  }
  for {set i 1} {$i < [llength $new_flops]} {incr i} {
    if {[dict get $leaf_of [lindex $new_flops $i]] ne [dict get $leaf_of [lindex $new_flops [expr {$i - 1}]]]} {
      incr steps_after
    }
  }

  # Stitching: each scan input moves to the output of its new predecessor.
  # Buffers that the placement repair put on scan nets, and that now drive
  # nothing, are removed with their nets.
  set emptied {}
  for {set i 1} {$i < [llength $new_flops]} {incr i} {
    set inst [lindex $new_flops $i]
    set source [[[lindex $new_flops [expr {$i - 1}]] findITerm QN] getNet]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old eq $source} continue
    $si disconnect
    $si connect $source
    lappend emptied $old
    incr rewired
  }
  while {[llength $emptied]} {
    set emptied [lassign $emptied net]
    if {[$net getBTerms] ne "" } continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [::hsic_scan_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { lappend emptied $input }
  }

  set position 0
  foreach inst $new_flops {
    lappend listing "$chain\t$position\t[$inst getName]"
    incr position
  }
  lappend lengths $position
}

utl::info FLW 966 "Scan chains reordered by clock leaf ([join $lengths {, }] flops): $rewired scan inputs rewired, leaf changes $steps_before before, $steps_after after."

if {[info exists ::env(RESULTS_DIR)]} {
  set listing_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $listing_file "# Generated by flow/scan_reorder.tcl: chain, position from scan_in, scan flop"
  puts $listing_file [join $listing \n]
  close $listing_file
}
