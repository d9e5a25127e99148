# ------------------------------------------------------------------------------
# pins.tcl  Port placement along the data flow
# ------------------------------------------------------------------------------

# Samples and the downlink bus enter on the west edge and leave on the east
# edge, the bus at the south end where it crosses the macro field. APB,
# scan, clocks and resets sit on the north edge, and the south edge has none.
# Each group is spread over a share of its edge, so positions follow the die.

set block [ord::get_db_block]

proc ports {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 901 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the ports evenly over the share [from, to] of an edge. West and
# east edges count from the south, the north edge from the west.
proc place_edge {edge from to names} {
  set die    [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  set span  [expr {$edge eq "north" ? $width : $height}]
  set step  [expr {($to - $from) * $span / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from * $span + ($index + 0.5) * $step}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] \
                -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $width $along] \
                -pin_size {0.192 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $height] \
                -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    incr index
  }
}

# ==============================================================================
# West and east edges
# ==============================================================================

# A lower outline sets the top of the bus pins level with its strip.
set bus_top 0.33
if {[info exists ::env(HSIC_BUS_PIN_TOP)]} {
  set bus_top $::env(HSIC_BUS_PIN_TOP)
}

place_edge west 0.03 $bus_top [ports dl_in*]
place_edge west 0.46 0.90 [ports in_valid in_rx_i* in_rx_q* in_ref_i* in_ref_q*]

place_edge east 0.03 $bus_top [ports dl_out*]
place_edge east 0.46 0.90 [ports out_valid out_i* out_q*]

# ==============================================================================
# North edge
# ==============================================================================

# The clock trunk starts at the middle, between scan control and APB.
place_edge north 0.47 0.53 [ports scan_mode scan_en rst_n clk pclk presetn]
place_edge north 0.57 0.78 [ports apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* \
                                  apb_prdata* apb_pready apb_pslverr]

# Chains 0 to 7 west of the middle, 8 to 15 east of the APB group
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < 8} {
    lappend west_chains {*}$pair
  } else {
    lappend east_chains {*}$pair
  }
}
place_edge north 0.04 0.42 $west_chains
place_edge north 0.81 0.96 $east_chains

# ==============================================================================
# Completeness
# ==============================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "Port [$bterm getName] has no place on the edges."
  }
}
