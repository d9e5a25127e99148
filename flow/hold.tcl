# ------------------------------------------------------------------------------
# hold.tcl  Second hold round on the finished database of the ECO stage
# ------------------------------------------------------------------------------

# The ECO stage repairs hold on the parasitics of the routing stage and then
# routes the whole design again, which moves the hold of the repaired paths
# by a few picoseconds: run C2 of the compact derivative left +1.2 ps at FF
# on a scan path that the repair had taken to +13.0 ps. This round starts
# from the ECO stage's final database and the SPEF that the finishing stage
# extracted from it, repairs only the path ends that are short of the
# margin in either mode, and routes only the nets that it touched, with
# every other wire in place.

source $::env(SCRIPTS_DIR)/load.tcl

set variants  [file dirname $::env(RESULTS_DIR)]
set start_dir $variants/eco

# ==============================================================================
# Routing session
# ==============================================================================

# Detailed routing runs in a child session on the edited database, so that
# the timing session's parasitics and repairs leave the wiring alone. Each
# pass removes the wiring of the nets that it is given and routes them with
# every other wire in place.
if {[info exists ::env(HSIC_HOLD_ROUTE)]} {
  source $::env(HSIC_HOLD_ROUTE)/setup.tcl
  read_db $input
  set block [ord::get_db_block]
  set cleared 0
  foreach name $clear {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 1001 "Wiring of $cleared nets removed before routing."
  detailed_route -output_drc $::env(HSIC_HOLD_ROUTE)/route_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $output
  exit
}

# The fill goes into the gaps that the edits left, and the new cells join
# the supplies. A net with two or more pins and no wiring stops the stage.
if {[info exists ::env(HSIC_HOLD_FINISH)]} {
  lassign $::env(HSIC_HOLD_FINISH) input output
  read_db $input
  set block [ord::get_db_block]
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
  }
  if {[llength $open_nets]} {
    utl::error FLW 1002 "[llength $open_nets] nets have no wiring after routing: [lrange $open_nets 0 9]"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $output
  exit
}

# ==============================================================================
# Start database
# ==============================================================================

# One set of extraction rules serves every corner, so the one SPEF of the
# finishing stage is read for each.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start [clock seconds]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start_dir/6_final.spef
}
set ::clock_tree_built 1

# The margin of both modes. Sign-off's goal is +10 ps at FF; the nets that
# this round routes were timed by estimate, and the rest keep their wires.
set hold_margin 13

# ==============================================================================
# Netlist and placement before the edits
# ==============================================================================

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

proc ::hold_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getId] }
  foreach bterm [$net getBTerms] { lappend pins b[$bterm getId] }
  return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before_nets [$net getName] [::hold_net_pins $net] }
}

# Path ends whose hold slack is under the margin, with their slack in ps.
proc ::hold_short_ends {margin} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
  }
  return $ends
}

proc ::hold_report {label margin} {
  set ends [::hold_short_ends $margin]
  set worst ""
  dict for {name slack} $ends {
    if {$worst eq "" || $slack < [dict get $ends $worst]} { set worst $name }
  }
  if {$worst eq ""} {
    utl::info FLW 1003 [format "Hold %s: no path end under %d ps." $label $margin]
  } else {
    utl::info FLW 1003 [format "Hold %s: %d path ends under %d ps, worst %+.1f ps at %s." \
      $label [dict size $ends] $margin [dict get $ends $worst] $worst]
  }
  return $ends
}

# ==============================================================================
# Functional mode
# ==============================================================================

# The constraints are read as sign-off reads them, with the reference
# register of the port budgets chosen by sign-off's procedure on this
# extraction. A reference of clk on a port path would share its branch with
# the port registers and give their hold the credit of that branch, so such
# a choice stops the stage. The pclk ports have 4 ns budgets, and every
# register of that clock lies near them.
source [file join [file dirname [info script]] port_registers.tcl]
set constraints_dir [file dirname $::env(HSIC_FUNC_SDC)]
read_sdc $::env(HSIC_FUNC_SDC)

set ports [::hsic_port_register_names]
foreach clock {clk pclk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    utl::error FLW 1004 "[llength $chosen] reference registers chosen for $clock, not one."
  }
  set sta_pin $::clock_arrival::chosen([lindex $chosen 0])
  set pin [get_full_name $sta_pin]
  if {$clock eq "clk" && [dict exists $ports [[[sta::sta_to_db_pin $sta_pin] getInst] getName]]} {
    utl::error FLW 1005 "The reference register of $clock, $pin, is on a port path."
  }
  utl::info FLW 1006 "Port budgets of $clock from $pin."
}

set func_ends [::hold_report "as finished, functional mode" $hold_margin]
if {[dict size $func_ends]} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose
}
::hold_report "after repair, functional mode" $hold_margin
report_worst_slack -max

# ==============================================================================
# Shift mode
# ==============================================================================

# Shift mode goes on top of the functional constraints, with their bound on
# the scan ports lifted, and scan_mode is released, since OpenSTA passes no
# clock edge through a clock gate whose test enable is held at 1 (as in the
# ECO stage). Its 10 ns period would not protect the setup of a functional
# path, so the repair is kept to the scan inputs and the scan outputs, and
# every other path end is held false.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc $constraints_dir/shift.sdc
unset_case_analysis [get_ports scan_mode]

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
set_false_path -hold -to $functional_ends

set shift_ends [::hold_report "as finished, shift mode, scan paths" $hold_margin]
if {[dict size $shift_ends]} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose
}
::hold_report "after repair, shift mode, scan paths" $hold_margin

# ==============================================================================
# Placement of new cells
# ==============================================================================

# Cells that the repair left alone are locked, so that legalization moves
# only the new and the resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ==============================================================================
# Nets to route again
# ==============================================================================

# A net is routed again when its pins changed, or when one of its cells was
# resized or moved.
set changed_insts [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    dict set changed_insts $name 1
    incr added
  } elseif {[dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_insts $name 1
    if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} { incr resized }
  }
}
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [::hold_net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [[$iterm getInst] getName]]} { set touched 1 }
  }
  if {$touched} { lappend reroute $name }
}
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set edited $::env(RESULTS_DIR)/5_1_hold.odb
orfs_write_db $edited
utl::info FLW 1007 "Edits: $added cells added, $resized resized, [expr {[dict size $changed_insts] - $added - $resized}] moved, [llength $reroute] nets to route again, after [expr {[clock seconds] - $start}] s."
utl::info FLW 1008 "Routed again: [lsort $reroute]"

# ==============================================================================
# Detailed routing
# ==============================================================================

# Nets named in a violation of the router's report, supply nets aside. A
# missing report stops the stage.
proc ::hold_violation_nets {report} {
  if {![file exists $report]} { utl::error FLW 1009 "No violation report $report." }
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend names $name }
    }
  }
  close $channel
  return [lsort -unique $names]
}

# The router can stop on a pin of an untouched net that has no access point
# next to the new cells (DRT-1231, on a scan enable pin of run C2). The
# nets of such pins lose their wiring too, and the pass runs again, up to
# three times.
proc ::hold_unreachable_nets {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} continue
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 1016 "No instance $inst_name for the pin $pin." }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
  }
  return [lsort -unique $names]
}

set route_dir $::env(RESULTS_DIR)/5_hold_route
file delete -force $route_dir
set input $edited
set clear {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set pass_dir $route_dir/pass_$pass
  file mkdir $pass_dir
  set output $pass_dir/routed.odb
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set channel [open $pass_dir/setup.tcl w]
    puts $channel [list set input $input]
    puts $channel [list set output $output]
    puts $channel [list set clear $clear]
    close $channel
    utl::info FLW 1010 "Routing pass $pass, attempt $attempt[expr {[llength $clear] ? ": [llength $clear] nets cleared first" : ""}]."
    file delete -force $output
    set log $pass_dir/route_$attempt.log
    catch {exec env HSIC_HOLD_ROUTE=$pass_dir $::env(OPENROAD_EXE) -exit -no_init -no_splash \
             -threads $::env(NUM_CORES) [info script] > $log 2>@1}
    set channel [open $log]
    puts -nonewline [read $channel]
    close $channel
    if {[file exists $output]} break
    set unreachable [::hold_unreachable_nets $log]
    set new_nets {}
    foreach name $unreachable {
      if {[lsearch -exact $clear $name] < 0} { lappend new_nets $name }
    }
    if {![llength $new_nets] || $attempt == 4} {
      utl::error FLW 1011 "Routing pass $pass left no database (see $log)."
    }
    utl::warn FLW 1017 "Pins without an access point on [llength $new_nets] untouched nets, whose wiring is removed too: $new_nets"
    lappend clear {*}$new_nets
  }
  file copy -force $pass_dir/route_drc.rpt $::env(REPORTS_DIR)/5_hold_route_drc_$pass.rpt
  set conflicts [::hold_violation_nets $pass_dir/route_drc.rpt]
  utl::info FLW 1012 "Pass $pass: [llength $conflicts] nets in the router's violations."
  set input $output
  if {![llength $conflicts]} break
  if {$pass == 3} {
    utl::error FLW 1013 "[llength $conflicts] nets still in violations after three passes: [lrange $conflicts 0 19]"
  }
  set clear $conflicts
}

# ==============================================================================
# Fill and supplies
# ==============================================================================

exec env HSIC_HOLD_FINISH=[list $input $::env(RESULTS_DIR)/5_route.odb] $::env(OPENROAD_EXE) \
  -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
  utl::error FLW 1014 "The finishing session left no database."
}
file copy -force $start_dir/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 1015 "Hold round done after [expr {[clock seconds] - $start}] s."
