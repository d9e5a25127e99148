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

# Detailed routing runs in a session of its own on the edited database, as
# the flow's routing stage does, with every net as regular wiring, so that
# the router applies every rule between all wires. The first pass removes
# all signal wiring and routes the whole design again inside the guides of
# the routing stage, which global routing kept for the unchanged nets and
# made for the changed ones. Routed from the kept wiring instead, the 212
# changed nets of run 8 left 2,367 violations after the router's first
# iteration and 2,047 after its third, at 16 minutes an iteration, while the
# routing stage takes the same guides from 14,371 to none in six. A later
# pass removes only the wiring of the nets named in the last pass's
# violations and routes them again.
if {[info exists ::env(HSIC_ECO_ROUTE)]} {
  set pass_dir $::env(HSIC_ECO_ROUTE)
  source $pass_dir/setup.tcl
  read_db $input
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {$clear_all || [lsearch -exact $clear [$net getName]] >= 0} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 977 "Wiring of $cleared nets removed before routing."
  detailed_route -output_drc $pass_dir/route_drc.rpt -droute_end_iter $end_iter -verbose 1
  write_db $output
  exit
}

# After the last pass the fill goes in and the supplies are connected. A net
# with two or more pins and no wiring stops the stage.
if {[info exists ::env(HSIC_ECO_FINISH)]} {
  lassign $::env(HSIC_ECO_FINISH) input output
  read_db $input
  set block [ord::get_db_block]
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
  }
  if {[llength $open_nets]} {
    utl::error FLW 969 "[llength $open_nets] nets have no wiring after routing: [lrange $open_nets 0 9]"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $output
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

# Port budgets count from a reference register, the one nearest the mean
# clock arrival at every corner. Sign-off picks it on its own extraction;
# picked here on the ECO's, in run 10 it was a bus stage register, on the
# same branch as the other bus stages. The repair then took credit for that
# shared branch and saw +28.6 ps of hold into u_downlink.first_stage[57]
# from dl_in[57], where sign-off, with a register of the pairs unit as its
# reference, saw -8.5 ps. The repair therefore reads the functional
# constraints with a reference of its own choosing: the register nearest
# the mean at every corner among those that are on no port path, so that
# the reference shares no branch below the trunk with a port register.
source [file join [file dirname [info script]] port_registers.tcl]

proc ::hsic_core_reference {} {
  set ports [::hsic_port_register_names]
  lassign [::clock_arrival::measure clk] name pins means
  set best ""
  set best_offset 0
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [dict exists $ports [[$iterm getInst] getName]]} continue
    set offset 0
    dict for {corner time} $corners {
      set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    if {$best eq "" || $offset < $best_offset} {
      set best $pin
      set best_offset $offset
    }
  }
  if {$best eq ""} { utl::error FLW 985 "No register of clk off the port paths for a reference." }
  utl::info FLW 986 [format "Port budgets of clk from %s, %.1f ps from the mean." \
    [get_full_name $best] [expr {$best_offset * 1e12}]]
  return [list -clock clk -reference_pin $best]
}

set constraints_dir [file dirname $::env(HSIC_FUNC_SDC)]
set ::clock_tree_built 1
set file [open $constraints_dir/func.sdc]
set text [read $file]
close $file
if {[regsub -all {\[at_mean_arrival clk\]} $text {[::hsic_core_reference]} text] != 1} {
  utl::error FLW 987 "func.sdc has no single reference for the ports of clk."
}
set func_sdc $::env(RESULTS_DIR)/5_eco_func.sdc
set file [open $func_sdc w]
puts $file "# Generated by flow/eco.tcl from constraints/func.sdc: the reference register for clk chosen off the port paths"
puts -nonewline $file $text
close $file
read_sdc $func_sdc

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

# Global routing of the changed nets uses the routing stage's layer
# adjustments.
source $::env(PRE_GLOBAL_ROUTE_TCL)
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

# A leaf whose clock edge is slower than 55 ps at the slow corner, once
# extracted, gets the next larger size of its driver, so that no repeater
# goes on the leaf net. The typical corner, where the 60 ps limit applies,
# can read a few picoseconds slower than the slow one.
set slow_edge 55.0
set slow_nets [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $slow_edge} {
    dict set slow_nets [[$iterm getNet] getName] 1
    utl::info FLW 964 [format "Clock sink %s, slew %.1f ps." [get_full_name $pin] $slew]
  }
}

set sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set resized 0
foreach net_name [dict keys $slow_nets] {
  set driver NULL
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} continue
  set name [[$driver getMaster] getName]
  if {![regexp {^(BUF|ICG)(x[0-9a-z]+)_(.*)$} $name -> family size suffix]} continue
  set list [dict get $sizes $family]
  set index [lsearch -exact $list $family$size]
  if {$index < 0 || $index + 1 >= [llength $list]} {
    utl::warn FLW 984 "Clock leaf $net_name is slow and its driver $name has no larger size."
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $list [expr {$index + 1}]]_$suffix]
  incr resized
}
utl::info FLW 965 "Resized the drivers of $resized of [dict size $slow_nets] slow clock leaves."

# ==============================================================================
# Slew and hold repair
# ==============================================================================

# Repair after routing sees the extracted wires, which the estimates of the
# routing stage left up to 28 ps over the slew limit. The margins keep the
# repaired nets clear of it once they are routed again.
#
# Scan inputs are timed in this mode too, since the scan flop's check on SI
# holds whatever scan_en is. Left in, this repair padded them along with the
# functional paths: 3,191 of run 10's 5,173 hold buffers sat on scan inputs
# after it, since 2,711 of them had less than 16 ps on run 10's routed
# database (472 less than 14). The shift-mode repair below covers them at
# its own margin, so they are held false here.
#
# The hold margin is 14 ps. Run 10e's functional repair at 16 ps ended at
# +15.9 ps in sign-off at FF (the bus input path aside, see above) and its
# shift mode at +13.2 ps on functional paths that this mode repairs, so 14 ps
# here leaves about 11 ps in both, above the 10 ps that the integration
# notes promise a top.
set scan_inputs {}
foreach pin [all_registers -data_pins] {
  if {[string match */SI [get_full_name $pin]]} { lappend scan_inputs $pin }
}
if {![llength $scan_inputs]} { utl::error FLW 988 "No scan inputs found." }
set_false_path -hold -to $scan_inputs
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin 14 -skip_pin_swap -skip_gate_cloning -verbose
::hsic_report "after repair, functional mode"
unset_path_exceptions -hold -to $scan_inputs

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

# The shift paths from one flop to the next end on scan inputs, which only
# this mode times. Hold repair in the clock tree stage saw them on estimated
# wires only, and run 8e signed off at +0.95 ps at FF on one of them (into
# u_pairs.u_solver.weight_address[2]/SI). They are repaired here on the
# extracted wires. Every other path end of this mode keeps its false path,
# so that the repair can only put delay in front of a scan input, which no
# functional path reaches. The margin is 13 ps, a picosecond under the
# functional one: a scan input path is one flop's output wired to the next
# flop of its chain, whose extracted wire the ECO already sees, and each
# picosecond more pads a hundred more of them.
set functional_ends {}
foreach pin [all_registers -data_pins] {
  if {![string match */SI [get_full_name $pin]]} { lappend functional_ends $pin }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {clk rclk wclk CLK}} continue
    lappend functional_ends [get_pins [$iterm getName]]
  }
}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} { lappend functional_ends $port }
}
unset_path_exceptions -hold -from $launch_pins
set_false_path -hold -to $functional_ends
utl::info FLW 981 "Shift mode, paths into scan inputs: [llength $functional_ends] other path ends held false."
report_worst_slack -min
repair_timing -hold -hold_margin 13 -skip_pin_swap -skip_gate_cloning -verbose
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

# The router runs in a child session on the edited database (see the top of
# this file), first over the whole design, then, up to twice, on the nets
# named in its remaining violations. Run 7's ECO routed only the changed
# nets, with the untouched wiring held as special metal, to which the router
# applies no corner spacing: 15 corner spacings to held wires reached
# sign-off.

# Nets named in a violation of the router's report, supply nets left out. A
# report that is missing stops the stage.
proc ::hsic_violation_nets {report} {
  if {![file exists $report]} {
    utl::error FLW 976 "No violation report $report."
  }
  set block [ord::get_db_block]
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend names $name }
    }
  }
  close $channel
  return [lsort -unique $names]
}

set route_dir $::env(RESULTS_DIR)/5_eco_route
file delete -force $route_dir
file mkdir $route_dir
set input $::env(RESULTS_DIR)/5_1_eco.odb
set clear {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set pass_dir $route_dir/pass_$pass
  file mkdir $pass_dir
  set output $pass_dir/routed.odb
  set channel [open $pass_dir/setup.tcl w]
  puts $channel [list set input $input]
  puts $channel [list set output $output]
  puts $channel [list set clear_all [expr {$pass == 1}]]
  puts $channel [list set clear $clear]
  puts $channel [list set end_iter [expr {$pass == 1 ? 64 : 20}]]
  close $channel
  utl::info FLW 968 "Routing pass $pass[expr {$pass == 1 ? " over the whole design" : ": [llength $clear] nets"}]."
  exec env HSIC_ECO_ROUTE=$pass_dir $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  if {![file exists $output]} {
    utl::error FLW 978 "Routing pass $pass left no database."
  }
  file copy -force $pass_dir/route_drc.rpt $::env(REPORTS_DIR)/5_eco_route_drc_$pass.rpt
  set conflicts [::hsic_violation_nets $pass_dir/route_drc.rpt]
  utl::info FLW 975 "Pass $pass: [llength $conflicts] nets in the router's violations."
  set input $output
  if {![llength $conflicts]} break
  if {$pass == 3} {
    utl::warn FLW 979 "[llength $conflicts] nets still in violations after three passes: [lrange $conflicts 0 19]"
    break
  }
  set clear $conflicts
  utl::info FLW 972 "Routing again [llength $conflicts] nets: [lrange $conflicts 0 19]"
}

# ==============================================================================
# Fill and supplies
# ==============================================================================

exec env HSIC_ECO_FINISH=[list $input $::env(RESULTS_DIR)/5_route.odb] $::env(OPENROAD_EXE) \
  -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
  utl::error FLW 980 "The finishing session left no database."
}
file copy -force $source_dir/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 970 "ECO done after [expr {[clock seconds] - $start}] s."
