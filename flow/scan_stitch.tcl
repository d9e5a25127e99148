# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      break
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [single_input $inst]
    }
  }
  return {}
}

# ==============================================================================
# Scan flops by clock domain
# ==============================================================================

# Each flop of a synchronizer joins its chain right behind its predecessor
# stage, so that no stage but the last drives a foreign scan input or a port.
set units(clk)  {}
set units(pclk) {}
set sync_stages {}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$root', not clk or pclk."
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^(.*\mu_\w*sync)\.} [$inst getName] -> group]} {
    dict lappend sync_stages $group $inst
    dict set sync_domain $group $root
    dict set sync_place $group [list $x $y]
  } else {
    lappend units($root) [list $x $y [list $inst]]
  }
}

# Stage order follows D back through inverters and buffers
dict for {group stages} $sync_stages {
  set successor [dict create]
  foreach inst $stages {
    set source [driver_inst [[$inst findITerm D] getNet]]
    while {$source ne "NULL" && $source ni $stages && [single_input $source] ne "NULL"} {
      set source [driver_inst [single_input $source]]
    }
    if {$source in $stages} {
      dict set successor $source $inst
    }
  }
  set first {}
  foreach inst $stages {
    if {$inst ni [dict values $successor]} {
      lappend first $inst
    }
  }
  if {[llength $first] != 1} {
    utl::error FLW 942 "Synchronizer $group has no single first stage."
  }
  set ordered $first
  while {[dict exists $successor [lindex $ordered end]]} {
    lappend ordered [dict get $successor [lindex $ordered end]]
  }
  if {[llength $ordered] != [llength $stages]} {
    utl::error FLW 943 "Synchronizer $group is not one line of stages."
  }
  lappend units([dict get $sync_domain $group]) [concat [dict get $sync_place $group] [list $ordered]]
}

# ==============================================================================
# Chain order
# ==============================================================================

# A chain leaves its scan input on the north edge, goes down the west half of
# its strip and comes back up the east half, in bands of four rows swept in
# alternate directions.
proc sweep {units downward} {
  set banded {}
  foreach unit [lsort -real -index 0 $units] {
    lappend banded [list [expr {int([lindex $unit 1] / 1.08)}] $unit]
  }
  set order {}
  set forward 1
  set band_list [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
  if {$downward} {
    set band_list [lreverse $band_list]
  }
  foreach band $band_list {
    set row [lmap item $banded {expr {[lindex $item 0] == $band ? [lindex $item 1] : [continue]}}]
    lappend order {*}[expr {$forward ? $row : [lreverse $row]}]
    set forward [expr {!$forward}]
  }
  return $order
}

proc strip_order {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set flops {}
  foreach unit [concat [sweep [lrange $units 0 [expr {$half - 1}]] 1] [sweep [lrange $units $half end] 0]] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# The 15 clk strips are cut at equal flop counts and given to the scan inputs
# from west to east.
set clk_chains 15
set total 0
foreach unit $units(clk) {
  incr total [llength [lindex $unit 2]]
}
set strips [lrepeat $clk_chains {}]
set count 0
foreach unit [lsort -real -index 0 $units(clk)] {
  set strip [expr {min($clk_chains - 1, $count * $clk_chains / $total)}]
  lset strips $strip [concat [lindex $strips $strip] [list $unit]]
  incr count [llength [lindex $unit 2]]
}

set inputs {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend inputs [list $chain [ord::dbu_to_microns [[$pin getBBox] xMin]]]
}
foreach input [lsort -real -index 1 $inputs] strip $strips {
  set chain_flops([lindex $input 0]) [strip_order $strip]
}
set chain_flops(15) [strip_order $units(pclk)]

# ==============================================================================
# Stitching
# ==============================================================================

set listing {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $chain_flops($chain) {
    [$inst findITerm SI] connect $net
    set out [$inst findITerm QN]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $out connect $net
    }
    lappend listing "$chain\t$position\t[$inst getName]"
    incr position
  }

  # The RTL ties scan_out low, and the tie cell goes with its net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out connect $net
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]] || [llength [$tied getITerms]] > 1} {
        utl::error FLW 944 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
      }
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }
  lappend lengths $position
}

utl::info FLW 945 "Stitched 16 scan chains of [join $lengths {, }] flops."

if {[info exists ::env(RESULTS_DIR)]} {
  set listing_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $listing_file "# Generated by flow/scan_stitch.tcl: chain, position from scan_in, scan flop"
  puts $listing_file [join $listing \n]
  close $listing_file
}
