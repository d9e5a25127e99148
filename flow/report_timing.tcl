# ------------------------------------------------------------------------------
# report_timing.tcl  Timing summary and worst path by unit
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(HSIC_TIMING_STAGE)] ? $::env(HSIC_TIMING_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# Routed parasitics where the stage has them, else placement estimates
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer $::env(HSIC_CLOCK_LAYER)
  estimate_parasitics -placement
}

# ==============================================================================
# Totals
# ==============================================================================

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Critical endpoints by unit
# ==============================================================================

# Endpoints grouped by the first level of the flat name (u_spectral.u_lane0.x
# counts for u_spectral); ports count as the top.
proc unit_of {pin} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [get_full_name $pin] -> unit]} {
    return $unit
  }
  return top
}

# Critical endpoints, summed negative slack and worst path of each unit,
# printed as a table.
proc unit_table {path_delay corner critical} {
  set units {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 100000 \
                      -endpoint_path_count 1 -corner $corner] {
    set end   [$path_end pin]
    set start [[[$path_end path] start_path] pin]
    set unit  [unit_of $end]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0.0 $slack $start $end]
    }
    lassign [dict get $units $unit] count total worst worst_start worst_end
    if {$slack < $worst} {
      lassign [list $slack $start $end] worst worst_start worst_end
    }
    set total [expr {$total + min($slack, 0.0)}]
    if {$slack < $critical} {
      incr count
    }
    dict set units $unit [list $count $total $worst $worst_start $worst_end]
  }

  puts [format "%-14s %9s %10s %10s  %s" unit critical "tns (ps)" "wns (ps)" "worst path"]
  dict for {unit figures} $units {
    lassign $figures count total worst start end
    puts [format "%-14s %9d %10.1f %10.1f  %s -> %s" $unit $count $total $worst \
            [get_full_name $start] [get_full_name $end]]
  }
  return $units
}

# Setup at the slow corner. Critical means within 100 ps of failing.
set setup_units [unit_table max slow 100]

# Hold at the fast corner. Critical means under 20 ps, within 10 ps of the
# hold target of +10 ps.
set hold_units [unit_table min fast 20]

# ==============================================================================
# Worst path of each unit
# ==============================================================================

dict for {unit figures} $setup_units {
  report_checks -path_delay max -corner slow -to [lindex $figures 4] \
    -format full_clock_expanded -fields {fanout cap slew}
}

dict for {unit figures} $hold_units {
  report_checks -path_delay min -corner fast -to [lindex $figures 4] \
    -format full_clock_expanded -fields {fanout cap slew}
}
