# ------------------------------------------------------------------------------
# sram_feed_arrival.tcl  Probe: SRAM clock arrivals on a tree-stage database
# ------------------------------------------------------------------------------
# Assembled from the helpers of flow/cts.tcl (tree walk, arrivals, SRAM registers)
# for runs/clock_tree.rst, section 10. Run from the flow installation with
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=BUILD/flow \
#     HSIC_SDC=constraints/func.sdc run RUN_SCRIPT=runs/probes/sram_feed_arrival.tcl
# It prints the arrival at SS of five SRAM clock pins, at their feeds' inputs, the
# mean of each SRAM's registers, the trunk and root pins, and every load of
# hsic_clk_trunk1.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_wire_rc -clock -layer $::env(HSIC_CLOCK_LAYER)
# The driving instance of a net, or NULL.
proc ::hsic_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Slow and fast arrival of a rising clock at a pin, in ps, or an empty list.
proc ::hsic_arrival_ps {pin_name {clock clk}} {
  sta::worst_slack_cmd max
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return {} }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow] || ![dict exists $times $clock fast]} { return {} }
  return [list [expr {[dict get $times $clock slow] * 1e12}] [expr {[dict get $times $clock fast] * 1e12}]]
}

# Flop arrivals of a clock by instance name, in ps: {slow fast}
proc ::hsic_flop_arrivals {{clock clk}} {
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    dict set found [[$iterm getInst] getName] \
      [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
  return $found
}

proc ::hsic_mean {values} {
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ==============================================================================
set ::clock_tree_built 1
source $::env(HSIC_SDC)
estimate_parasitics -placement

# ==============================================================================
# 3. SRAM clock pins against their registers
# ==============================================================================

# The flops that drive an SRAM's inputs or capture its outputs, by name,
# through combinational cells.
proc ::hsic_sram_registers {inst} {
  set found {}
  set seen {}
  set queue {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lappend queue [list $net 0]
    } elseif {[$iterm isOutputSignal]} {
      lappend queue [list $net 1]
    }
  }
  set steps 0
  while {[llength $queue] && [incr steps] < 200000} {
    set queue [lassign $queue item]
    lassign $item net forward
    if {[dict exists $seen $forward $net]} continue
    dict set seen $forward $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set other [$iterm getInst]
      set master [$other getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} { dict set found [$other getName] 1 }
        continue
      }
      foreach next [$other getITerms] {
        if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} continue
        lappend queue [list $next_net $forward]
      }
    }
  }
  return [dict keys $found]
}
set block [ord::get_db_block]
set flop_arrivals [::hsic_flop_arrivals]
set all {}
dict for {k v} $flop_arrivals { lappend all [lindex $v 0] }
puts [format "ALL mean %.1f" [::hsic_mean $all]]
foreach name {u_spectral.u_bank0.u_macro u_spectral.u_bank2.u_macro u_pairs.u_covariance_low.u_macro u_spectral.u_bank1.u_macro u_input.u_staging_high.u_macro} {
  set inst [$block findInst $name]
  set times {}
  foreach r [::hsic_sram_registers $inst] { if {[dict exists $flop_arrivals $r]} { lappend times [lindex [dict get $flop_arrivals $r] 0] } }
  set pin [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "rclk"}]
  set a [::hsic_arrival_ps "$name/$pin"]
  # arrival at the feed's input
  set feed [::hsic_driver [[$inst findITerm $pin] getNet]]
  set fin [expr {[string match ICG* [[$feed getMaster] getName]] ? "CLK" : "A"}]
  set b [::hsic_arrival_ps "[$feed getName]/$fin"]
  puts [format "SRAM %s/%s arrival %.1f feed-in %.1f regs %d mean %.1f" $name $pin [lindex $a 0] [lindex $b 0] [llength $times] [::hsic_mean $times]]
}
foreach p {hsic_clk_root1/A hsic_clk_root1/Y hsic_clk_root2/Y hsic_clk_trunk1/A hsic_clk_trunk1/Y hsic_clk_trunk2/Y hsic_clk_trunk3/Y hsic_clk_trunk4/Y} {
  set a [::hsic_arrival_ps $p]
  set i [$block findInst [lindex [split $p /] 0]]
  lassign [$i getLocation] x y
  puts [format "PIN %s %.1f %s at %.1f %.1f" $p [lindex $a 0] [[$i getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}]]
}
set net [[[$block findInst hsic_clk_trunk1] findITerm Y] getNet]
puts "TRUNK1 loads [llength [$net getITerms]]"
foreach it [$net getITerms] { if {[$it isInputSignal]} { lassign [$it getAvgXY] ok x y; set a [::hsic_arrival_ps "[[$it getInst] getName]/[[$it getMTerm] getName]"]; puts [format "LOAD %-50s %6.1f %6.1f %.1f" [[$it getInst] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] [lindex $a 0]] } }
