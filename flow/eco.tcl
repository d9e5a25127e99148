# ------------------------------------------------------------------------------
# eco.tcl  Sign-off repairs on the routed database
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# ==============================================================================
# Sessions of their own
# ==============================================================================

# The stage runs this file again in a session of its own to extract the
# routed database and, later, to route the nets that the edits left without
# wiring (see the sections on parasitics and detailed routing below).
set source_dir [file join [file dirname $::env(RESULTS_DIR)] base]

if {[info exists ::env(HSIC_ECO_EXTRACT)]} {
  read_db $source_dir/5_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(HSIC_ECO_EXTRACT)
  exit
}

# Once the new wiring is spliced back, the layout around it is checked with
# the checker that sign-off uses, set up as sign-off sets it up: every layer
# open to it, no routing guides and a fine grid of 1.87 um. With the guides
# in place the checker set up the whole design and ran the editing session
# out of memory at 29 GB. With the routing grid it reported 144 violations
# in five boxes of run 6's ECO, and 30 with this set-up.
if {[info exists ::env(HSIC_ECO_CHECK)]} {
  set check_dir $::env(HSIC_ECO_CHECK)
  read_db $check_dir/spliced.odb
  set block [ord::get_db_block]
  $block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  }
  set die  [$block getDieArea]
  if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
  set grid [$block getGCellGrid]
  set step 1871
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  source $check_dir/boxes.tcl
  set index 0
  foreach box $boxes {
    drt::check_drc -box $box -output_file $check_dir/box_$index.rpt -marker_name eco_$index
    incr index
  }
  exit
}

if {[info exists ::env(HSIC_ECO_ROUTE)]} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) { read_lef $lef }
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $::env(HSIC_ECO_ROUTE)/held.def
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # A violation against a held net cannot be mended here, since that net
  # cannot move, and kept the router in its last passes for 35 min. Such
  # nets are routed again in the second pass instead.
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 10 -verbose 1
  write_def $::env(HSIC_ECO_ROUTE)/routed.def
  exit
}

# ==============================================================================
# Routed database and parasitics
# ==============================================================================

# The repairs start from the routed database of the base variant and leave
# theirs in this variant's results, where the finishing stage expects it.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start [clock seconds]

# Extraction rewrites the wiring of every net in the database that it runs
# on and drops the router's minimum-area patches: written after it, this
# database had 14,890 Min_Area errors on M2 alone. It therefore runs in a
# session of its own. The platform has one set of extraction rules, so one
# SPEF serves every corner.
set spef $::env(RESULTS_DIR)/5_eco_source.spef
exec env HSIC_ECO_EXTRACT=$spef $::env(OPENROAD_EXE) -exit -no_init -no_splash \
  -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr

# ==============================================================================
# Functional mode
# ==============================================================================

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set constraints_dir [file dirname $::env(HSIC_FUNC_SDC)]
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc

proc ::hsic_report {label} {
  utl::info FLW 962 "Timing $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators -max_count 10
}

::hsic_report "as routed, functional mode"

# ==============================================================================
# Netlist and placement before the edits
# ==============================================================================

remove_fillers
global_route -start_incremental

# Master and location of every instance, and the pins of every net, so that
# the nets touched by the edits can be found afterwards.
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc ::hsic_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    lappend pins b[$bterm getId]
  }
  return [lsort $pins]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [::hsic_net_pins $net]
}

# ==============================================================================
# Buffers without loads
# ==============================================================================

# The clock script moves sinks between leaf nets, and a leaf buffer whose
# sinks all moved away is left driving a net with no load and no wire. Such
# buffers are removed, repeatedly, since the buffer above may be left bare in
# turn. The tree builder's dummy loads (clkload*) have no output net and stay.
set removed 0
set bare_found 1
while {$bare_found} {
  set bare_found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output ""
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
    utl::info FLW 973 "Removed [$inst getName], which drove [$output getName] with no load."
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set bare_found 1
  }
}
utl::info FLW 974 "Removed $removed buffers without loads."

# ==============================================================================
# Scan port buffers
# ==============================================================================

# The scan stitch connected each scan port straight to its chain flop. Every
# scan input now drives its chain through a buffer, and every scan output is
# driven by one, placed inside the core next to the port.
set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set port_buffer BUFx2_ASAP7_75t_R
set inset       1.0

set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, $core_left + $inset), $core_right - $inset)}]
  set y [expr {min(max($y, $core_bottom + $inset), $core_top - $inset)}]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend loads [get_pins [$iterm getName]]
    }
  } else {
    set loads [get_ports $name]
  }
  insert_buffer -buffer_cell $port_buffer -load_pins $loads \
    -location [list $x $y] -buffer_name scan_port_buffer -net_name scan_port
  incr buffered
}
utl::info FLW 963 "Buffered $buffered scan ports."

# ==============================================================================
# Clock leaves
# ==============================================================================

# The tree builder left a few leaves (the drain control of the output and
# the solver and bin sequencing of the pairs) whose sinks are spread over up
# to 90 um, so the far sinks see a slow clock edge. Registers whose edge is
# slower than 55 ps at the slow corner get a buffer of their own at their
# centre, one for each leaf net. On these leaves the typical corner, where
# the 60 ps limit applies, reads up to 6 ps slower than the slow one.
set slow_edge  55.0
set leaf_cell  [lindex $::env(CTS_BUF_LIST) 0]
set slow_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $slow_edge} {
    dict lappend slow_sinks [[$iterm getNet] getName] [list $pin $iterm $slew]
  }
}

dict for {net_name sinks} $slow_sinks {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink pin iterm slew
    lassign [$iterm getAvgXY] ok sink_x sink_y
    lappend pins $pin
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
    utl::info FLW 964 [format "Clock sink %s on %s, slew %.1f ps." [get_full_name $pin] $net_name $slew]
  }
  set x [ord::dbu_to_microns [expr {round($sum_x / [llength $sinks])}]]
  set y [ord::dbu_to_microns [expr {round($sum_y / [llength $sinks])}]]
  insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location [list $x $y] \
    -buffer_name clock_leaf_buffer -net_name clock_leaf
}
utl::info FLW 965 "Gave [dict size $slow_sinks] clock leaves a buffer for their slow sinks."

# ==============================================================================
# Slew and hold repair
# ==============================================================================

# Repair after routing sees the extracted wires, which the estimates of the
# routing stage left up to 28 ps over the slew limit. The margins keep the
# repaired nets clear of it once they are routed again.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin 6 -skip_pin_swap -skip_gate_cloning -verbose
::hsic_report "after repair, functional mode"

# Shift mode goes on top of the functional constraints, with their bound on
# the scan ports lifted, since it times those ports.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc $constraints_dir/shift.sdc

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave every register behind a gate untimed here.
# scan_mode is released, as in the flow's own constraints, so the gates
# pass the clock.
unset_case_analysis [get_ports scan_mode]
utl::info FLW 962 "Timing as routed, shift mode"
report_worst_slack -min

# Paths from registers and SRAMs hold as in the functional mode, which was
# repaired above against its own setup. The shift repair is kept to the
# paths from the scan inputs, since this mode's 10 ns setup would not
# protect the functional paths. Its margin is wide because the new scan
# input wires are timed here by estimate: a margin of 10 ps ended 2 ps
# short at the fast corner once they were routed.
set launch_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk rclk wclk} {
    if {[$inst findITerm $pin_name] ne "NULL"} {
      lappend launch_pins [get_pins [$inst getName]/$pin_name]
    }
  }
}
set_false_path -hold -from $launch_pins
repair_timing -hold -hold_margin 25 -skip_pin_swap -skip_gate_cloning -verbose
utl::info FLW 962 "Timing after repair, shift mode"
report_worst_slack -min

# ==============================================================================
# Placement of the new cells
# ==============================================================================

# Cells that the edits left alone are locked, so that legalization moves only
# the new and the resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================================
# Nets to route again
# ==============================================================================

# A net is routed again when its pins changed, or when one of its cells was
# resized or moved.
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]
      || [dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_insts $name 1
  }
}

proc ::hsic_touched {net} {
  set name [$net getName]
  if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [::hsic_net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $::changed_insts [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

# The M4 spacing error at the lowest read-data pin of the upper staging SRAM
# (u_input.high_read_data[0]) is left as routed. That pin lies 0.048 um
# from the full-width M4 obstruction of the SRAM below it, where wide metal
# needs 0.072 um, so no wire can reach it cleanly: routed again, the net
# kept the same error and held the router in its last passes for 35 min.
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[::hsic_touched $net]} { lappend reroute $net }
}

set destroyed 0
foreach net [lsort -unique $reroute] {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 966 "[dict size $changed_insts] cells new, resized or moved; wires of $destroyed nets removed."

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_1_eco.odb
utl::info FLW 967 "Edits done after [expr {[clock seconds] - $start}] s."

# ==============================================================================
# Detailed routing
# ==============================================================================

# The router, started on this database, takes up every net again: its first
# pass stood at 730,000 violations a third of the way through, at 27 GB.
# It runs instead in a session of its own on a copy of the layout in which
# every net that keeps its wiring is special, so that its shapes stand as
# fixed metal and only the new and cleared nets are routed. Their wiring
# comes back by DEF.

# Default wire width of each routing layer, in database units.
proc ::hsic_layer_widths {} {
  set widths {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set widths [$layer getName] [$layer getWidth] }
  }
  return $widths
}

# The wiring of a regular net (the text after + ROUTED) as special wiring:
# a path of width for each segment, with the ends extended by half a width
# unless the DEF gives the extension, a via at each point that names one,
# and each patch as a rectangle.
proc ::hsic_special_wiring {routing widths} {
  set wires {}
  set rects {}
  foreach element [split [string map {NEW \x01} $routing] \x01] {
    set tokens [string map {( " ( " ) " ) "} $element]
    if {[llength $tokens] == 0} continue
    set layer [lindex $tokens 0]
    set last {}
    for {set i 1} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      switch -- $token {
        TAPER {}
        RECT {
          lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
          lassign $last x y
          lappend rects "+ RECT $layer ( [expr {$x + $x1}] [expr {$y + $y1}] ) ( [expr {$x + $x2}] [expr {$y + $y2}] )"
          incr i 6
        }
        ( {
          set end [lsearch -start $i $tokens )]
          set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
          lassign $last last_x last_y last_ext last_layer
          set x [expr {[lindex $values 0] eq "*" ? $last_x : [lindex $values 0]}]
          set y [expr {[lindex $values 1] eq "*" ? $last_y : [lindex $values 1]}]
          set ext [lindex $values 2]
          if {$last ne {} && $last_layer eq $layer} {
            set width [dict get $widths $layer]
            set ext1 [expr {$last_ext eq "" ? $width / 2 : $last_ext}]
            set ext2 [expr {$ext eq "" ? $width / 2 : $ext}]
            lappend wires "$layer $width ( $last_x $last_y $ext1 ) ( $x $y $ext2 )"
          }
          set last [list $x $y $ext $layer]
          set i $end
        }
        default {
          if {![regexp {^VIA(\d)(\d)$} $token -> low high]} {
            error "Via $token in the wiring is not a layer via."
          }
          lassign $last x y
          lappend wires "$layer 0 ( $x $y ) $token"
          set layer [expr {$layer eq "M$low" ? "M$high" : "M$low"}]
          set last [list $x $y "" $layer]
        }
      }
    }
  }
  return [list $wires $rects]
}

# The index of the end of the line that starts after the given newline.
proc ::hsic_line_end {text start} {
  set line [lindex [split [string range $text [expr {$start + 1}] [expr {$start + 200}]] \n] 0]
  return [expr {$start + 1 + [string length $line]}]
}

# A copy of a DEF in which every routed regular net is special wiring.
proc ::hsic_hold_routed_nets {source target} {
  set widths [::hsic_layer_widths]
  set channel [open $source]
  set text [read $channel]
  close $channel
  set nets_start    [string first "\nNETS " $text]
  set nets_end      [string last "\nEND NETS" $text]
  set special_start [string first "\nSPECIALNETS " $text]
  set special_end   [string first "\nEND SPECIALNETS" $text]
  set kept {}
  set held {}
  set body [string range $text [::hsic_line_end $text $nets_start] $nets_end]
  foreach entry [split [string map {";\n" ";\x01"} $body] \x01] {
    if {[string trim $entry] eq ""} continue
    set routed [string first "+ ROUTED" $entry]
    if {$routed < 0} {
      lappend kept [string trim $entry "\n"]
      continue
    }
    set header [regsub {\+ NONDEFAULTRULE \S+} [string range $entry 0 [expr {$routed - 1}]] ""]
    set routing [string trimright [string range $entry [expr {$routed + 8}] end] " ;\n"]
    lassign [::hsic_special_wiring $routing $widths] wires rects
    set lines [list [string trimright [string trim $header "\n"]]]
    if {[llength $wires]} {
      lappend lines "      + ROUTED [lindex $wires 0]"
      foreach wire [lrange $wires 1 end] { lappend lines "      NEW $wire" }
    }
    foreach rect $rects { lappend lines "      $rect" }
    lappend held "[join $lines \n] ;"
  }
  regexp {^\nSPECIALNETS (\d+)} [string range $text $special_start end] -> special_count
  set special [string range $text [::hsic_line_end $text $special_start] $special_end]
  set channel [open $target w]
  puts -nonewline $channel [string range $text 0 $special_start]
  puts $channel "SPECIALNETS [expr {$special_count + [llength $held]}] ;[string trimright $special \n]"
  puts $channel [join $held \n]
  puts $channel "END SPECIALNETS"
  puts -nonewline $channel [string range $text [expr {$special_end + 16}] $nets_start]
  puts $channel "NETS [llength $kept] ;"
  puts $channel [join $kept \n]
  puts -nonewline $channel [string range $text [expr {$nets_end + 1}] end]
  close $channel
  return [llength $held]
}

# The NETS section of a DEF, with the header that read_def needs.
proc ::hsic_nets_only {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set header {}
  foreach line [split [string range $text 0 2000] \n] {
    if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} { lappend header $line }
  }
  set nets [string range $text [expr {[string first "\nNETS " $text] + 1}] [string last "\nEND NETS" $text]]
  set channel [open $target w]
  puts $channel [join $header \n]
  puts -nonewline $channel $nets
  puts $channel "END NETS\nEND DESIGN"
  close $channel
}

# Nets named together in a violation of the router's report, such as a
# new wire that shorts to a held one.
proc ::hsic_conflicting_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    set nets [regexp -all -inline {net:(\S+)} $line]
    if {[llength $nets] >= 4} {
      foreach {match name} $nets { lappend names $name }
    }
  }
  close $channel
  return [lsort -unique $names]
}

# Boxes around the pins of the given nets, 2 um wider on every side,
# clipped to the die and cut into tiles of at most 40 um. Overlapping boxes
# are merged while the result stays within 40 um on each side: over the
# whole die at once the checker ran out of memory.
proc ::hsic_net_boxes {names} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set margin [expr {2 * $micron}]
  set limit  [expr {40 * $micron}]
  set die    [$block getDieArea]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set box {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set rect [$term getBBox]
      set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$box eq {}} {
        set box $edges
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [lindex $edges 0])}] [expr {min($y1, [lindex $edges 1])}] \
                      [expr {max($x2, [lindex $edges 2])}] [expr {max($y2, [lindex $edges 3])}]]
      }
    }
    if {$box eq {}} continue
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1 - $margin, [$die xMin])}]
    set y1 [expr {max($y1 - $margin, [$die yMin])}]
    set x2 [expr {min($x2 + $margin, [$die xMax])}]
    set y2 [expr {min($y2 + $margin, [$die yMax])}]
    for {set x $x1} {$x < $x2} {incr x $limit} {
      for {set y $y1} {$y < $y2} {incr y $limit} {
        lappend boxes [list $x $y [expr {min($x + $limit, $x2)}] [expr {min($y + $limit, $y2)}]]
      }
    }
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box a1 b1 a2 b2
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] c1 d1 c2 d2
        if {$a1 > $c2 || $c1 > $a2 || $b1 > $d2 || $d1 > $b2} continue
        set union [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] \
                        [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
        lassign $union u1 v1 u2 v2
        if {$u2 - $u1 > $limit || $v2 - $v1 > $limit} continue
        lset result $i $union
        set joined 1
        set merged 1
        break
      }
      if {!$joined} { lappend result $box }
    }
    set boxes $result
  }
  return $boxes
}

# The router cannot move a held net, so a conflict with one is cleared by
# routing it again with the new nets. The child router sees the held wiring
# only as special metal and missed two corner spacings to it on run 6, so
# the spliced wiring around every routed net is checked again here with the
# checker that sign-off uses.
set route_dir $::env(RESULTS_DIR)/5_eco_route
file mkdir $route_dir
set routed_now [lmap net [lsort -unique $reroute] { $net getName }]
for {set pass 1} {$pass <= 3} {incr pass} {
  write_def $route_dir/edited.def
  set held [::hsic_hold_routed_nets $route_dir/edited.def $route_dir/held.def]
  utl::info FLW 968 "Routing pass $pass around $held held nets."

  exec env HSIC_ECO_ROUTE=$route_dir $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr

  ::hsic_nets_only $route_dir/routed.def $route_dir/nets.def
  read_def -floorplan_initialize $route_dir/nets.def

  set conflicts [::hsic_conflicting_nets $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
  set check_dir $route_dir/check_$pass
  file delete -force $check_dir
  file mkdir $check_dir
  set boxes [::hsic_net_boxes $routed_now]
  set channel [open $check_dir/boxes.tcl w]
  puts $channel [list set boxes $boxes]
  close $channel
  write_db $check_dir/spliced.odb
  exec env HSIC_ECO_CHECK=$check_dir $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  set checked 0
  foreach box $boxes {
    set report $check_dir/box_$checked.rpt
    if {![file exists $report]} {
      utl::error FLW 976 "The check of box $checked left no report."
    }
    set conflicts [concat $conflicts [::hsic_conflicting_nets $report]]
    incr checked
  }
  set conflicts [lsort -unique $conflicts]
  utl::info FLW 975 "Pass $pass: $checked boxes checked, [llength $conflicts] nets in conflict."
  if {$pass == 3 || ![llength $conflicts]} break
  foreach name $conflicts {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set routed_now $conflicts
  utl::info FLW 972 "Routing again [llength $conflicts] nets in conflict: $conflicts"
}

set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} {
  utl::error FLW 969 "[llength $open_nets] nets have no wiring after routing: [lrange $open_nets 0 9]"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 970 "ECO done after [expr {[clock seconds] - $start}] s."
