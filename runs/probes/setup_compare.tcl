# ------------------------------------------------------------------------------
# setup_compare.tcl  Probe: setup paths at SS with their clock cells
# ------------------------------------------------------------------------------
# Run with openroad on one database, for example run C3's final one:
#   PROBE_DB=RESULTS/hold/6_final.odb PROBE_SPEF=RESULTS/hold/6_final.spef \
#     openroad -threads 2 -exit runs/probes/setup_compare.tcl
# PROBE_SDC defaults to the .sdc beside the database. The routing stage's
# database (base/5_route.odb) goes with the ECO stage's extraction of it
# (eco/5_eco_source.spef). Without PROBE_SPEF the wires are estimated from
# placement, as in the clock tree stage.
# PROBE_PATHS lists start register and end pin in pairs (a Tcl list, in
# single quotes on the shell). The default pairs are run C3's worst path,
# run C2's worst path into u_spectral and run C2's worst path.

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set database $::env(PROBE_DB)
set sdc [expr {[info exists ::env(PROBE_SDC)] ? $::env(PROBE_SDC) : "[file rootname $database].sdc"}]
set paths {
  {u_spectral.u_sequencer.inverse$_SDFFE_PP0P_}
  {u_spectral.u_lane0.total_high[2][6]$_DFFE_PP_/D}
  {u_spectral.u_sequencer.inverse$_SDFFE_PP0P_}
  {u_spectral.u_lane0.total_high[0][5]$_DFFE_PP_/D}
  {u_pairs.u_solver.cycle[1]$_SDFFE_PP0P_}
  {u_pairs.u_solver.g_multiplier[0].u_multiplier.right_operand[2]$_SDFFCE_PN0P_/D}
}
if {[info exists ::env(PROBE_PATHS)]} { set paths $::env(PROBE_PATHS) }

# ==============================================================================
# Libraries, database and parasitics
# ==============================================================================

# SS only: every path here is a setup path of clk.
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $database

if {[info exists ::env(PROBE_SPEF)]} {
  read_sdc $sdc
  read_spef $::env(PROBE_SPEF)
  set parasitics "extracted, $::env(PROBE_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc $sdc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set scene [sta::cmd_scene]

puts "Database     $database"
puts "Constraints  $sdc"
puts "Parasitics   $parasitics"
report_worst_slack -max -digits 2

# ==============================================================================
# Netlist helpers
# ==============================================================================

# Names from the database carry escaped brackets already; names given by
# hand are escaped here.
proc pin_of {name} {
  if {[string first "\\" $name] < 0} { set name [string map {"[" "\\[" "]" "\\]"} $name] }
  return [get_pins -quiet $name]
}

proc cell_of {inst} {
  return [regsub {_ASAP7_75t} [[$inst getMaster] getName] ""]
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [format "(%6.2f, %6.2f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Routed length of a net in um, or its half perimeter (h) where it has no
# wire. The length is summed from the wire's points, since getLength gives
# no number in Tcl.
proc length_of {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      } elseif {$opcode <= $odb::dbWireDecoder_VWIRE} {
        set last {}
      }
    }
    return [format "%7.2f" [expr {$length / 1000.0}]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  return [format "%6.1fh" $span]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Fanout, length, pin and wire capacitance (fF) and worst slew (ps) of the
# net on an output pin
proc net_figures {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set sta_net [get_nets -of_objects $pin]
  return [format "%3d %s %7.2f %7.2f %7.2f" [llength [loads_of $net]] [length_of $net] \
    [expr {[$sta_net pin_capacitance $::scene max] * 1e15}] \
    [expr {[$sta_net wire_capacitance $::scene max] * 1e15}] \
    [get_property $pin slew_max]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# ==============================================================================
# Paths
# ==============================================================================

set heading [format "  %-50s %-10s %-16s %3s %7s %7s %7s %7s" \
  "output pin" cell "location um" fo "wire um" "pins fF" "wire fF" "slew ps"]

foreach {start end} $paths {
  set from [pin_of $start/CLK]
  set to [pin_of $end]
  if {$from eq "" || $to eq ""} {
    puts "\nPATH $start -> $end: not in this database"
    continue
  }
  puts "\n[string repeat = 78]\nPATH $start -> $end\n[string repeat = 78]"
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 2

  # Figures of the check. They are read from the path end before any
  # property query, since a query searches again and frees the path end.
  set path_end [find_timing_paths -path_delay max -from $from -to $to]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set setup [expr {[$path_end margin] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set slack [expr {[$path_end slack] * 1e12}]
  set clock [$path_end target_clk]
  set pins [lreverse [[$path_end path] pins]]
  set launch [get_property $from arrival_max_rise]
  set period [get_property $clock period]
  puts [format "SUMMARY launch %.2f data %.2f capture %.2f setup %.2f uncertainty+crpr %+.2f slack %.2f" \
    $launch [expr {$arrival - $launch}] $capture $setup \
    [expr {$required - $period - $capture + $setup}] $slack]

  # Data path cells, from the launch register on
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $from]]
  puts "Data path cells"
  puts $heading
  foreach pin [lrange $pins $index end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    puts [format "  %-50s %-10s %s %s" [$iterm getName] [cell_of $inst] [location_of $inst] \
      [net_figures $pin]]
  }

  # Clock cells of each end, from the port down, with the rising arrival at
  # each output: late for the launch, early for the capture, as the check
  # derates them
  foreach {label pin property} [list launch $from arrival_max_rise capture $to arrival_min_rise] {
    set iterm [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set output [pin_of [$driver getName]]
      lappend chain [format "  %-50s %-10s %s %s %8.2f" [$driver getName] [cell_of $inst] \
        [location_of $inst] [net_figures $output] [get_property $output $property]]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    puts [format "Clock of %s, %.2f ps at %s" $label \
      [get_property [pin_of [$iterm getName]] $property] [$iterm getName]]
    puts "$heading arrival"
    foreach line [lreverse $chain] { puts $line }
  }
}

# ==============================================================================
# Repeater trees of the start registers
# ==============================================================================

# Every repeater (buffer, inverter, hold buffer) below the output of each
# start register, depth first, with the loads that are not repeaters counted.
proc tree {net depth} {
  set others 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      incr others
      continue
    }
    set output [$inst findITerm Y]
    puts [format "  %-50s %-10s %s %s" "[string repeat {  } $depth][$output getName]" [cell_of $inst] \
      [location_of $inst] [net_figures [pin_of [$output getName]]]]
    if {$depth < 8} { tree [$output getNet] [expr {$depth + 1}] }
  }
  if {$others} { puts "  [string repeat {  } $depth]($others other loads)" }
}

foreach start [lsort -unique [dict keys $paths]] {
  set clock_pin [pin_of $start/CLK]
  if {$clock_pin eq ""} continue
  set inst [[sta::sta_to_db_pin $clock_pin] getInst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    puts "\nRepeaters below [$iterm getName], register at [location_of $inst]"
    puts $heading
    puts [format "  %-50s %-10s %s %s" [$iterm getName] [cell_of $inst] [location_of $inst] \
      [net_figures [pin_of [$iterm getName]]]]
    tree [$iterm getNet] 1
  }
}
