# ------------------------------------------------------------------------------
# scan.tcl  Scan flop swap and clock gate test enables
# ------------------------------------------------------------------------------

# Every DFFHQNx<n> becomes the SDFHx<n> of the same flavor, with SE on
# scan_en. Until the chains are stitched by location after placement, SI
# takes the flop's own D, which leaves the function unchanged in both modes.

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# ==============================================================================
# Scan flops
# ==============================================================================

set scan_enable [port_net scan_en]
set swapped 0
set plain {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain "[$inst getName] ($master)"
    }
    continue
  }

  set name [$inst getName]
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  connect_pin $scan D   $data
  connect_pin $scan SI  $data
  connect_pin $scan SE  $scan_enable
  connect_pin $scan CLK $clock
  if {$out ne "NULL"} {
    connect_pin $scan QN $out
  }
  incr swapped
}

utl::info FLW 922 "Swapped $swapped flops for scan flops."
if {[llength $plain]} {
  utl::error FLW 923 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

# ==============================================================================
# Clock gate test enables
# ==============================================================================

# Synthesis ties SE of the gates it infers low through tie cells. scan_mode
# takes them over, as it does for the unit gates of the RTL, so that every
# gate is open in test mode. The orphaned tie cells are removed.
set test_mode [port_net scan_mode]
set retied 0

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $test_mode} {
    continue
  }
  set tie {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq {} || ![string match TIELO* [[$tie getMaster] getName]]} {
    utl::error FLW 924 "Gate [$inst getName] has a test enable that is neither tied low nor scan_mode."
  }
  $enable connect $test_mode
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr retied
}

utl::info FLW 925 "Joined $retied inferred clock gates to scan_mode."
