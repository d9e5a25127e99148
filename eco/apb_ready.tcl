# ------------------------------------------------------------------------------
# apb_ready.tcl  Functional ECO of the APB answer on run 13
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set variants   [file dirname $::env(RESULTS_DIR)]
set start_dir  $variants/eco
set base_dir   $variants/base
set eco_prefix eco_

# ==============================================================================
# Routing session
# ==============================================================================

# Detailed routing runs in a child session on the edited database, so that
# the timing session's parasitics and repairs leave the wiring alone. Each
# pass removes the wiring of the nets that it is given and routes them with
# every other wire in place.
if {[info exists ::env(HSIC_APB_ROUTE)]} {
  source $::env(HSIC_APB_ROUTE)/setup.tcl
  read_db $input
  set block [ord::get_db_block]
  set cleared 0
  foreach name $clear {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 901 "Wiring of $cleared nets removed before routing."
  detailed_route -output_drc $::env(HSIC_APB_ROUTE)/route_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $output
  exit
}

# The fill goes into the gaps that the edits left, and the new cells join
# the supplies. A net with two or more pins and no wiring stops the stage.
if {[info exists ::env(HSIC_APB_FINISH)]} {
  lassign $::env(HSIC_APB_FINISH) input output
  read_db $input
  set block [ord::get_db_block]
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
  }
  if {[llength $open_nets]} {
    utl::error FLW 930 "[llength $open_nets] nets have no wiring after routing: [lrange $open_nets 0 9]"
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

# The start is run 13's final database, with the SPEF that the finishing
# stage extracted from it and the functional constraints as sign-off reads
# them. One set of extraction rules serves every corner.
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
read_sdc $::env(HSIC_FUNC_SDC)

# ==============================================================================
# Registers to remove
# ==============================================================================

# The edits follow from the registers of the fixed RTL's synthesis against
# those of the routed netlist, by name. This script only removes registers
# whose output the fixed RTL takes straight from their data input, so a
# register that the fixed RTL adds stops it. Whether the rest of the logic
# matches the fixed RTL is for the equivalence check.
proc ::eco_register_master {name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]
}

proc ::eco_plain {name} {
  return [string map {\\ ""} $name]
}

# Yosys appends the register's kind to its name, which a changed enable or
# reset can alter, so registers are matched without it.
proc ::eco_register_key {name} {
  return [regsub {\$_[A-Z0-9_]+_$} [::eco_plain $name] ""]
}

set synth_registers [dict create]
set channel [open $::env(RESULTS_DIR)/1_2_yosys.v]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master name] && [::eco_register_master $master]} {
    dict set synth_registers [::eco_register_key $name] 1
  }
}
close $channel
if {![dict size $synth_registers]} {
  utl::error FLW 902 "No registers read from the fixed RTL's synthesis."
}

set routed_registers [dict create]
foreach inst [$block getInsts] {
  if {[::eco_register_master [[$inst getMaster] getName]]} {
    dict set routed_registers [::eco_register_key [$inst getName]] $inst
  }
}

set removed_registers {}
dict for {name inst} $routed_registers {
  if {![dict exists $synth_registers $name]} { lappend removed_registers $inst }
}
set added_registers {}
dict for {name flag} $synth_registers {
  if {![dict exists $routed_registers $name]} { lappend added_registers $name }
}
utl::info FLW 903 "Registers: [dict size $routed_registers] routed, [dict size $synth_registers] in the fixed RTL's synthesis, [llength $removed_registers] to remove, [llength $added_registers] added."
if {[llength $added_registers]} {
  utl::error FLW 904 "The fixed RTL adds registers, which this ECO does not place: [lrange $added_registers 0 9]"
}
if {![llength $removed_registers]} {
  utl::error FLW 905 "The fixed RTL removes no register, so this ECO has nothing to do."
}

# ==============================================================================
# Netlist and placement before the edits
# ==============================================================================

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

proc ::eco_net_pins {net} {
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
  if {![$net isSpecial]} { dict set before_nets [$net getName] [::eco_net_pins $net] }
}

# ==============================================================================
# Register removal
# ==============================================================================

# A removed register's loads take its data input instead. The scan flops
# have only an inverted output, so an inverter in the register's place drives
# the old output net. Loads on the scan path (a scan input, or buffers that
# lead only to scan inputs and scan outputs) go to the register's own scan
# input net instead, so the chain closes over the gap.
proc ::eco_load_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::eco_scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set output NULL
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { set output [$pin getNet] }
  }
  if {$output eq "NULL"} { return 0 }
  foreach bterm [$output getBTerms] {
    if {![string match scan_out* [$bterm getName]]} { return 0 }
  }
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal] && ![::eco_scan_load $pin]} { return 0 }
  }
  return 1
}

proc ::eco_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set added_cells   {}
set removed_cells {}
set reconnected   0
set sweep_nets    {}
set moved_scan_pins {}

foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $removed_registers] {
  set name [$register getName]
  set data   [[$register findITerm D] getNet]
  set output [[$register findITerm QN] getNet]
  set scan   [[$register findITerm SI] getNet]
  if {$data eq "NULL" || $output eq "NULL" || $scan eq "NULL"} {
    utl::error FLW 906 "$name lacks a D, QN or SI connection."
  }

  set functional {}
  set chain {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[::eco_scan_load $iterm]} { lappend chain $iterm } else { lappend functional $iterm }
  }
  if {[llength [$output getBTerms]]} {
    utl::error FLW 907 "$name drives a port directly."
  }

  foreach iterm $chain {
    $iterm disconnect
    $iterm connect $scan
    lappend moved_scan_pins [::eco_load_name $iterm]
    utl::info FLW 908 "[::eco_load_name $iterm] moved from [$output getName] to [$scan getName], the scan input of $name."
    incr reconnected
  }

  set location [$register getLocation]
  set orient   [$register getOrient]
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [::eco_supply $iterm]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE}} { lappend sweep_nets [$net getName] }
    $iterm disconnect
  }
  odb::dbInst_destroy $register
  lappend removed_cells $name

  if {![llength $functional]} {
    lappend sweep_nets [$data getName]
    odb::dbNet_destroy $output
    utl::info FLW 909 "$name removed; it fed only the scan chain."
    continue
  }
  regexp {^(.*\.)?([^.]+)$} [::eco_register_key $name] -> unit register
  set inverter_name $unit$eco_prefix[string trimright [regsub -all {[^A-Za-z0-9]+} $register _] _]
  set inverter [odb::dbInst_create $block $inverter_master $inverter_name]
  $inverter setOrient $orient
  $inverter setLocation {*}$location
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $data
  [$inverter findITerm Y] connect $output
  lappend added_cells $inverter_name
  utl::info FLW 910 "$name replaced by $inverter_name from [$data getName] to [$output getName] ([llength $functional] loads)."
}

# ==============================================================================
# Dead logic
# ==============================================================================

# Nets that lost a load are followed back: a driver left without loads is
# removed, and so is whatever then drives only it. This takes the removed
# registers' clock gates, their enables and clock leaves that fed nothing
# else. Registers, macros and ports end the search.
proc ::eco_has_load {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set pending [lsort -unique $sweep_nets]
while {[llength $pending]} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [::eco_has_load $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [::eco_register_master [$master getName]]} {
    utl::error FLW 911 "[$driver getName] ([$master getName]) is left without loads."
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [::eco_supply $iterm]} continue
    if {[$iterm isInputSignal]} { lappend inputs [$input getName] }
    $iterm disconnect
  }
  utl::info FLW 912 "[$driver getName] ([$master getName]) removed, its output $net_name without loads."
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}

check_placement -verbose

# ==============================================================================
# Scan chains
# ==============================================================================

# The chains lose the removed registers and keep their order.
set channel [open $base_dir/scan_chains.tsv]
set lines [split [string trim [read $channel]] \n]
close $channel
set removed_names [dict create]
foreach name $removed_cells { dict set removed_names [::eco_plain $name] 1 }
set chains [dict create]
set dropped 0
foreach line $lines {
  if {[string match #* $line]} continue
  lassign [split $line \t] chain position name
  if {[dict exists $removed_names [::eco_plain $name]]} {
    incr dropped
    continue
  }
  dict lappend chains $chain $name
}
set channel [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $channel "# Generated by eco/apb_ready.tcl from the base variant's list: chain, position from scan_in, scan flop"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $channel "$chain\t$position\t$name"
    incr position
  }
}
close $channel
utl::info FLW 913 "Scan chains: $dropped registers left out of [llength $lines] lines."
if {$dropped != [llength $removed_registers]} {
  utl::error FLW 914 "$dropped registers left the chains, [llength $removed_registers] were removed."
}

# ==============================================================================
# Timing of the changed paths
# ==============================================================================

# The new inverters' fan-out ends and the ends behind the moved scan pins
# are the changed paths. They are reported here on the start's parasitics, with the
# changed nets unannotated until they are routed. The pclk paths have most
# of a 10 ns period to spare, so only hold can need repair, and only on
# these ends: every other end is held false while it runs.
set changed_ends {}
foreach name $added_cells {
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    lappend changed_ends [get_full_name $pin]
  }
}
# A moved scan pin whose register was removed later on is passed over.
proc ::eco_scan_ends {pin_name} {
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return {} }
  if {$mterm_name eq "SI"} { return [list $pin_name] }
  set ends {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal]} { lappend ends {*}[::eco_scan_ends [::eco_load_name $load]] }
    }
  }
  return $ends
}

set scan_ends {}
foreach name $moved_scan_pins {
  lappend scan_ends {*}[::eco_scan_ends $name]
}
set changed_ends [lsort -unique [concat $changed_ends $scan_ends]]
utl::info FLW 915 "[llength $changed_ends] path ends behind the new inverters and the moved scan pins ([llength [lsort -unique $scan_ends]] of them on the scan path)."

proc ::eco_report {label ends} {
  utl::info FLW 916 "Timing $label"
  report_checks -path_delay max -to [get_pins $ends] -format end -group_path_count 5
  report_checks -path_delay min -to [get_pins $ends] -format end -group_path_count 5
  report_checks -path_delay min -to [get_pins $ends] -fields {slew cap input_pins} -digits 1
}
::eco_report "of the changed paths before repair" $changed_ends

set hold_margin 14
set hold_ends {}
foreach pin [get_pins $changed_ends] {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < $hold_margin} { lappend hold_ends [get_full_name $pin] }
}
if {[llength $hold_ends]} {
  set other_ends {}
  set keep [dict create]
  foreach name $changed_ends { dict set keep $name 1 }
  foreach pin [all_registers -data_pins] {
    if {![dict exists $keep [get_full_name $pin]]} { lappend other_ends $pin }
  }
  set_false_path -hold -to $other_ends
  set_false_path -hold -to [all_outputs]
  utl::info FLW 917 "Hold repair at $hold_margin ps on [llength $hold_ends] changed ends."
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose
  unset_path_exceptions -hold -to $other_ends
  unset_path_exceptions -hold -to [all_outputs]
  ::eco_report "of the changed paths after repair" $changed_ends
} else {
  utl::info FLW 918 "No changed end has less than $hold_margin ps of hold slack; no repair."
}

# ==============================================================================
# Placement of new cells
# ==============================================================================

# Each inverter stands at its register's origin, inside the register's
# former outline, so it is legal where it is. Cells that a repair added are
# legalized near their loads with every other cell locked.
set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]] && [lsearch -exact $added_cells [$inst getName]] < 0} {
    lappend fresh $inst
  }
}
if {[llength $fresh]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fresh $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  remove_fillers
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $fresh { lappend added_cells [$inst getName] }
}
check_placement -verbose

# ==============================================================================
# Nets to route again
# ==============================================================================

# A net is routed again when its pins changed, or when one of its cells was
# resized or moved.
set changed_insts [dict create]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    dict set changed_insts $name 1
  } elseif {[dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_insts $name 1
    if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} { incr resized }
  }
}
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [::eco_net_pins $net]}]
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
set edited $::env(RESULTS_DIR)/5_1_apb.odb
orfs_write_db $edited
utl::info FLW 919 "Edits: [llength $removed_cells] cells removed, [llength $added_cells] added, $resized resized, $reconnected scan pins reconnected, [llength $reroute] nets to route again, after [expr {[clock seconds] - $start}] s."
utl::info FLW 920 "Removed: [lsort $removed_cells]"
utl::info FLW 921 "Added: [lsort $added_cells]"
utl::info FLW 922 "Routed again: [lsort $reroute]"

# ==============================================================================
# Detailed routing
# ==============================================================================

# Nets named in a violation of the router's report, supply nets aside. A
# missing report stops the stage.
proc ::eco_violation_nets {report} {
  if {![file exists $report]} { utl::error FLW 923 "No violation report $report." }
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

set route_dir $::env(RESULTS_DIR)/5_apb_route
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
  utl::info FLW 924 "Routing pass $pass[expr {$pass == 1 ? "" : ": [llength $clear] nets cleared first"}]."
  exec env HSIC_APB_ROUTE=$pass_dir $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  if {![file exists $output]} { utl::error FLW 925 "Routing pass $pass left no database." }
  file copy -force $pass_dir/route_drc.rpt $::env(REPORTS_DIR)/5_apb_route_drc_$pass.rpt
  set conflicts [::eco_violation_nets $pass_dir/route_drc.rpt]
  utl::info FLW 926 "Pass $pass: [llength $conflicts] nets in the router's violations."
  set input $output
  if {![llength $conflicts]} break
  if {$pass == 3} {
    utl::error FLW 927 "[llength $conflicts] nets still in violations after three passes: [lrange $conflicts 0 19]"
  }
  set clear $conflicts
}

# ==============================================================================
# Fill and supplies
# ==============================================================================

exec env HSIC_APB_FINISH=[list $input $::env(RESULTS_DIR)/5_route.odb] $::env(OPENROAD_EXE) \
  -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
  utl::error FLW 928 "The finishing session left no database."
}
file copy -force $start_dir/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 929 "ECO done after [expr {[clock seconds] - $start}] s."
