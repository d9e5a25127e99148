# ------------------------------------------------------------------------------
# bus.tcl  Downlink bus stages at a third and two thirds
# ------------------------------------------------------------------------------

# The bus runs in the macro-free south strip. Its first stage is placed
# about a third of the way east and its second about two thirds, so that
# each segment is a third of the width. The stages are found from the ports
# and held FIRM through global placement, which builds the rest of the bus
# around them; the hook after global placement releases them.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width  [ord::dbu_to_microns [$core dx]]

proc bus_stage_flops {port_pattern direction} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $port_pattern [$bterm getName]]} {
      lappend ports [list [$bterm getName] $bterm]
    }
  }
  set flops {}
  foreach port [lsort -dictionary -index 0 $ports] {
    set nets [list [[lindex $port 1] getNet]]
    # Follow at most two buffers or inverters to the register
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal] == ($direction eq "in")} {
            continue
          }
          if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            if {$inst ni $flops} {
              lappend flops $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] == ($direction eq "in") && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $flops
}

set row_height 0.27
set site_width 0.054
set bus_columns 3
set column_pitch 2.16
set stages [list \
  [list first  [expr {$core_left + $core_width / 3.0}]       [bus_stage_flops dl_in*  in]] \
  [list second [expr {$core_left + 2.0 * $core_width / 3.0}] [bus_stage_flops dl_out* out]]]

foreach stage $stages {
  lassign $stage name center flops
  if {![llength $flops]} {
    utl::error FLW 914 "No register found for the $name bus stage."
  }
  set rows [expr {int(ceil([llength $flops] / double($bus_columns)))}]
  set left [expr {$center - $bus_columns * $column_pitch / 2.0}]
  set index 0
  foreach flop $flops {
    set column [expr {$index / $rows}]
    set row    [expr {$index % $rows}]
    set x [expr {$left + $column * $column_pitch}]
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + (2 + $row) * $row_height}]
    $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $flop setPlacementStatus FIRM
    incr index
  }
  utl::info FLW 915 "Placed [llength $flops] registers of the $name bus stage around x = [format %.1f $center] um."
}
