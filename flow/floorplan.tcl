# ------------------------------------------------------------------------------
# floorplan.tcl  Macro columns and keep-outs around them
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]

# The one instance of a master inside the named wrapper, whatever the
# hierarchy separator of the netlist.
proc find_macro {master wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one $master in $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

# ==============================================================================
# Macro columns
# ==============================================================================

# West to east in data-flow order. Each column has the channel west of it
# (a weight of the free width), its orientation, its master and its wrappers
# from north to south. Pins are on the west edge in R0, so MY turns them east.
set columns {
  {12  MY  fakeram_256x64      {u_staging_high u_staging_low}}
  {24  MY  fakeregfile_128x64  {u_bank0 u_bank1}}
  {14  R0  fakeregfile_128x64  {u_bank2 u_bank3}}
  {0   MY  fakeram_256x128     {u_covariance_low}}
  {42  R0  fakeram_256x128     {u_covariance_high}}
  {9   R0  fakeram_256x128     {u_weights}}
  {10  R0  fakeram_256x64      {u_output_ram}}
}
set east_weight 6

# A derivative outline may share the free width out otherwise, with one
# weight for each channel from west to east, the east margin last.
if {[info exists ::env(HSIC_CHANNEL_WEIGHTS)]} {
  set weights $::env(HSIC_CHANNEL_WEIGHTS)
  if {[llength $weights] != [llength $columns] + 1} {
    utl::error FLW 916 "HSIC_CHANNEL_WEIGHTS needs [expr {[llength $columns] + 1}] weights."
  }
  set index 0
  foreach weight [lrange $weights 0 end-1] {
    lset columns $index 0 $weight
    incr index
  }
  set east_weight [lindex $weights end]
}

# Free width shared out by weight
set macro_width 0.0
set total_weight $east_weight
foreach column $columns {
  lassign $column weight orientation master_name wrappers
  set master [[ord::get_db] findMaster $master_name]
  set macro_width  [expr {$macro_width + [ord::dbu_to_microns [$master getWidth]]}]
  set total_weight [expr {$total_weight + $weight}]
}
set unit [expr {($core_width - $macro_width) / $total_weight}]
if {$unit < 0} {
  utl::error FLW 912 "The macro columns are wider than the core."
}

# Columns sit flush with the north core edge. place_macro puts the pins on
# the nearest M4 track, so the column is aimed just under the edge.
# A stacked macro sits two M4 pitches below the one above it. The lowest pin
# of a macro lies 0.048 um above its edge, and the wide-metal spacing of M4
# (0.072 um) from an abutting macro's obstruction leaves it no access.
set stack_gap 0.096
set x $core_left
set placed {}
foreach column $columns {
  lassign $column weight orientation master_name wrappers
  set x [expr {$x + $weight * $unit}]
  set y [expr {$core_top - 0.03 + $stack_gap}]
  foreach wrapper $wrappers {
    set inst   [find_macro $master_name $wrapper]
    set master [$inst getMaster]
    set y [expr {$y - $stack_gap - [ord::dbu_to_microns [$master getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} {
    utl::error FLW 913 "Macro [$inst getName] has no place in the columns."
  }
}

# ==============================================================================
# Keep-outs
# ==============================================================================

# Each SRAM input needs hold buffers at every corner. A soft blockage keeps
# the global placer off a strip along each pin edge, so repair can put them
# there later.
set pin_strip 4.0
if {[info exists ::env(HSIC_PIN_STRIP)]} {
  set pin_strip $::env(HSIC_PIN_STRIP)
}
foreach inst $placed {
  set box [$inst getBBox]
  set left   [ord::dbu_to_microns [$box xMin]]
  set right  [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top    [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set strip [list $right $bottom [expr {min($right + $pin_strip, $core_right)}] $top]
  } else {
    set strip [list [expr {max($left - $pin_strip, $core_left)}] $bottom $left $top]
  }
  create_blockage -region $strip -soft
}
