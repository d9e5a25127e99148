# ------------------------------------------------------------------------------
# apb_reset.tcl  Functional ECO of the register file's APB reset
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set start_dir $::env(HSIC_ECO_START)

# ==============================================================================
# Routing session
# ==============================================================================

# Detailed routing runs in a child session on the edited database, so that
# the timing session's parasitics and repairs leave the wiring alone. Each
# pass removes the wiring of the nets that it is given and routes them with
# every other wire in place.
if {[info exists ::env(HSIC_RESET_ROUTE)]} {
  source $::env(HSIC_RESET_ROUTE)/setup.tcl
  read_db $input
  set block [ord::get_db_block]
  set cleared 0
  foreach name $clear {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 1101 "Wiring of $cleared nets removed before routing."
  detailed_route -output_drc $::env(HSIC_RESET_ROUTE)/route_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $output
  exit
}

# The fill goes into the gaps that the edits left, and the new cells join
# the supplies. A net with two or more pins and no wiring stops the stage.
if {[info exists ::env(HSIC_RESET_FINISH)]} {
  lassign $::env(HSIC_RESET_FINISH) input output
  read_db $input
  set block [ord::get_db_block]
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
  }
  if {[llength $open_nets]} {
    utl::error FLW 1102 "[llength $open_nets] nets have no wiring after routing: [lrange $open_nets 0 9]"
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

# The start is a design's final database with the SPEF that its finishing
# stage extracted. One set of extraction rules serves every corner.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set start [clock seconds]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start_dir/6_final.spef
}
set ::clock_tree_built 1

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

proc ::reset_net_pins {net} {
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
  if {![$net isSpecial]} { dict set before_nets [$net getName] [::reset_net_pins $net] }
}

# ==============================================================================
# Netlist lookups
# ==============================================================================

# Registers are found by their RTL names, which Yosys extends by the
# register's kind. Each lookup must find exactly one cell.
proc ::reset_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^${pattern}(\\\$_\[A-Z0-9_\]+_)?\$" $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1103 "[llength $found] registers match $pattern, not one."
  }
  return [lindex $found 0]
}

proc ::reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The net that a net is buffered from, through any chain of buffers.
proc ::reset_source {net} {
  while {1} {
    set driver [::reset_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The input pins of a cell, by pin name, with the nets that they are
# buffered from.
proc ::reset_inputs {inst} {
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    dict set inputs [[$iterm getMTerm] getName] [::reset_source [$iterm getNet]]
  }
  return $inputs
}

proc ::reset_gate {net expected} {
  set driver [::reset_driver [::reset_source $net]]
  if {$driver eq "NULL"} { utl::error FLW 1104 "[$net getName] has no driver." }
  set inst [$driver getInst]
  if {![string match $expected [[$inst getMaster] getName]]} {
    utl::error FLW 1105 "[$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not $expected."
  }
  return $inst
}

proc ::reset_output {reg} {
  return [[$reg findITerm QN] getNet]
}

# ==============================================================================
# Registers of the fix
# ==============================================================================

set seen_low        [::reset_register {u_registers\.config_request_seen_low}]
set settings_loaded [::reset_register {u_registers\.settings_loaded}]
set status_request  [::reset_register {u_registers\.status_request}]
set status_ack_sync [::reset_register {u_registers\.u_status_ack_sync\.q}]
set reset_stage     [::reset_register {u_status_reset_sync\.stages\[2\]}]

# The inverted status reset is an AOI21 of the synchronizer's last stage
# and of presetn under scan_mode.
proc ::reset_feeds_on {net reg} {
  set driver [::reset_driver $net]
  if {$driver eq "NULL"} { return 0 }
  foreach {pin source} [::reset_inputs [$driver getInst]] {
    if {$source eq [::reset_output $reg]} { return 1 }
  }
  return 0
}

# ==============================================================================
# Settings request after an APB reset
# ==============================================================================

# The seen-low flag's next state is an OA211: (seen low or request low),
# not core reset and not status reset. The last input becomes (not status
# reset or settings loaded), an OR2 of that net and the inverted QN of
# settings_loaded, so that the flag is cleared by an APB reset only while
# the core holds no settings.
set flag_gate [::reset_gate [[$seen_low findITerm D] getNet] OA211*]
set not_status_reset NULL
set flag_pin NULL
foreach iterm [$flag_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set source [::reset_source [$iterm getNet]]
  if {[::reset_feeds_on $source $reset_stage]} {
    if {$flag_pin ne "NULL"} { utl::error FLW 1106 "Two inputs of [$flag_gate getName] come from the status reset." }
    set flag_pin $iterm
    set not_status_reset [$iterm getNet]
  }
}
if {$flag_pin eq "NULL"} {
  utl::error FLW 1107 "No input of [$flag_gate getName] comes from the status reset."
}
set reset_gate [::reset_gate $not_status_reset AOI21*]
utl::info FLW 1108 "Seen-low flag: [$flag_gate getName]/[[$flag_pin getMTerm] getName] on [$not_status_reset getName], from [$reset_gate getName]."

proc ::reset_add_cell {master_name name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::reset_add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set added_cells {}
set flag_location [$flag_gate getLocation]

set loaded_net [::reset_add_net u_registers.apb_reset_settings_loaded]
set loaded_inv [::reset_add_cell INVx1_ASAP7_75t_R u_registers.apb_reset_settings_loaded_inv $flag_location]
[$loaded_inv findITerm A] connect [::reset_output $settings_loaded]
[$loaded_inv findITerm Y] connect $loaded_net

set clear_net [::reset_add_net u_registers.apb_reset_seen_low_clear_n]
set clear_or  [::reset_add_cell OR2x2_ASAP7_75t_R u_registers.apb_reset_seen_low_clear_or $flag_location]
[$clear_or findITerm A] connect $not_status_reset
[$clear_or findITerm B] connect $loaded_net
[$clear_or findITerm Y] connect $clear_net
$flag_pin disconnect
$flag_pin connect $clear_net
lappend added_cells [$loaded_inv getName] [$clear_or getName]

# ==============================================================================
# Status snapshot during an APB reset
# ==============================================================================

# status_send is the AND2 of the inverted QNs of status_request and of the
# acknowledge synchronizer. An AND2 with the inverted status reset follows
# it and takes over all its loads, so that the snapshot holds while the
# status reset is high.
set send_gate NULL
foreach inst [$block getInsts] {
  if {![string match AND2* [[$inst getMaster] getName]]} continue
  set sources [dict values [::reset_inputs $inst]]
  if {[lsearch -exact $sources [::reset_output $status_request]] >= 0 &&
      [lsearch -exact $sources [::reset_output $status_ack_sync]] >= 0} {
    if {$send_gate ne "NULL"} { utl::error FLW 1109 "Two AND2 cells take both status handshake levels." }
    set send_gate $inst
  }
}
if {$send_gate eq "NULL"} {
  utl::error FLW 1110 "No AND2 takes the QNs of [$status_request getName] and [$status_ack_sync getName]."
}
set send_net [[$send_gate findITerm Y] getNet]
utl::info FLW 1111 "status_send: [$send_gate getName] on [$send_net getName], [llength [$send_net getITerms]] pins."

set held_net [::reset_add_net u_registers.apb_reset_status_send]
set held_and [::reset_add_cell AND2x2_ASAP7_75t_R u_registers.apb_reset_status_send_and [$send_gate getLocation]]
foreach iterm [$send_net getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm disconnect
  $iterm connect $held_net
}
[$held_and findITerm A] connect $send_net
[$held_and findITerm B] connect $not_status_reset
[$held_and findITerm Y] connect $held_net
lappend added_cells [$held_and getName]

# ==============================================================================
# Placement of the new cells
# ==============================================================================

# The new cells stand on the cells that they follow and are legalized
# next to them with every other cell locked.
proc ::reset_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $::reset_movable [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

set ::reset_movable [dict create]
foreach name $added_cells { dict set ::reset_movable $name 1 }
::reset_legalize
utl::info FLW 1112 "Functional edits: [llength $added_cells] cells added: $added_cells."

# ==============================================================================
# Hold repair
# ==============================================================================

# The root's constraints give the SRAMs' setup and hold checks their 10%,
# so the path ends at SRAM pins are timed afresh. The margin is that of
# the derivative's hold round, with 3 ps for the nets that this stage
# routes, which are timed by estimate.
set hold_margin 13

proc ::reset_short_ends {margin} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
  }
  return $ends
}

proc ::reset_report {label margin} {
  set ends [::reset_short_ends $margin]
  set worst ""
  dict for {name slack} $ends {
    if {$worst eq "" || $slack < [dict get $ends $worst]} { set worst $name }
  }
  if {$worst eq ""} {
    utl::info FLW 1113 [format "Hold %s: no path end under %d ps." $label $margin]
  } else {
    utl::info FLW 1113 [format "Hold %s: %d path ends under %d ps, worst %+.1f ps at %s." \
      $label [dict size $ends] $margin [dict get $ends $worst] $worst]
  }
  return $ends
}

# The constraints are read as sign-off reads them, with the reference
# register of the port budgets chosen by sign-off's procedure, which must
# not lie on a clk port path (as in the derivative's hold round).
source [file join [file dirname [info script]] .. flow port_registers.tcl]
set constraints_dir [file dirname $::env(HSIC_FUNC_SDC)]
read_sdc $::env(HSIC_FUNC_SDC)

set ports [::hsic_port_register_names]
foreach clock {clk pclk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    utl::error FLW 1114 "[llength $chosen] reference registers chosen for $clock, not one."
  }
  set sta_pin $::clock_arrival::chosen([lindex $chosen 0])
  set pin [get_full_name $sta_pin]
  if {$clock eq "clk" && [dict exists $ports [[[sta::sta_to_db_pin $sta_pin] getInst] getName]]} {
    utl::error FLW 1115 "The reference register of $clock, $pin, is on a port path."
  }
  utl::info FLW 1116 "Port budgets of $clock from $pin."
}

utl::info FLW 1117 "Changed paths, functional mode"
report_checks -path_delay max -through [get_pins u_registers.apb_reset_*/Y] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins u_registers.apb_reset_*/Y] -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min

set func_ends [::reset_report "as started, functional mode" $hold_margin]
if {[dict size $func_ends]} {
  report_checks -path_delay min -to [lindex [dict keys $func_ends] 0] -fields {slew cap input_pins} -digits 1
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose
}
::reset_report "after repair, functional mode" $hold_margin
report_worst_slack -max

# Shift mode goes on top of the functional constraints, with their bound on
# the scan ports lifted and scan_mode released, and the repair is kept to
# the scan paths (as in the derivative's hold round).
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

set shift_ends [::reset_report "as started, shift mode, scan paths" $hold_margin]
if {[dict size $shift_ends]} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose
}
::reset_report "after repair, shift mode, scan paths" $hold_margin

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    dict set ::reset_movable $name 1
  }
}
::reset_legalize

# ==============================================================================
# Nets to route again
# ==============================================================================

# A net is routed again when its pins changed, or when one of its cells is
# new, was resized or moved.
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
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [::reset_net_pins $net]}]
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
set edited $::env(RESULTS_DIR)/5_1_apb_reset.odb
orfs_write_db $edited
utl::info FLW 1118 "Edits: $added cells added, $resized resized, [expr {[dict size $changed_insts] - $added - $resized}] moved, [llength $reroute] nets to route again, after [expr {[clock seconds] - $start}] s."
utl::info FLW 1119 "Added: [lsort [dict keys $changed_insts]]"
utl::info FLW 1120 "Routed again: [lsort $reroute]"

# ==============================================================================
# Detailed routing
# ==============================================================================

# Nets named in a violation of the router's report, supply nets aside. A
# missing report stops the stage.
proc ::reset_violation_nets {report} {
  if {![file exists $report]} { utl::error FLW 1121 "No violation report $report." }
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

set route_dir $::env(RESULTS_DIR)/5_apb_reset_route
file delete -force $route_dir
set input $edited
set clear {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set pass_dir $route_dir/pass_$pass
  file mkdir $pass_dir
  set output $pass_dir/routed.odb
  set channel [open $pass_dir/setup.tcl w]
  puts $channel [list set input $input]
  puts $channel [list set output $output]
  puts $channel [list set clear $clear]
  close $channel
  utl::info FLW 1122 "Routing pass $pass[expr {$pass == 1 ? "" : ": [llength $clear] nets cleared first"}]."
  exec env HSIC_RESET_ROUTE=$pass_dir $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  if {![file exists $output]} { utl::error FLW 1123 "Routing pass $pass left no database." }
  file copy -force $pass_dir/route_drc.rpt $::env(REPORTS_DIR)/5_apb_reset_route_drc_$pass.rpt
  set conflicts [::reset_violation_nets $pass_dir/route_drc.rpt]
  utl::info FLW 1124 "Pass $pass: [llength $conflicts] nets in the router's violations."
  set input $output
  if {![llength $conflicts]} break
  if {$pass == 3} {
    utl::error FLW 1125 "[llength $conflicts] nets still in violations after three passes: [lrange $conflicts 0 19]"
  }
  set clear $conflicts
}

# ==============================================================================
# Fill, supplies and constraints
# ==============================================================================

exec env HSIC_RESET_FINISH=[list $input $::env(RESULTS_DIR)/5_route.odb] $::env(OPENROAD_EXE) \
  -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
  utl::error FLW 1126 "The finishing session left no database."
}

# The finishing stage reports on the start's constraints with the root's
# derates after them.
set derates {}
set channel [open $::env(HSIC_FUNC_SDC)]
foreach line [split [read $channel] \n] {
  if {[string match set_timing_derate* $line]} { lappend derates $line }
}
close $channel
file copy -force $start_dir/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
set channel [open $::env(RESULTS_DIR)/5_route.sdc a]
puts $channel [join $derates \n]
close $channel
utl::info FLW 1127 "ECO done after [expr {[clock seconds] - $start}] s."
