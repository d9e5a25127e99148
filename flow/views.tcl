# ------------------------------------------------------------------------------
# views.tcl  Hand-off views of hakodate_sic, one session each
# ------------------------------------------------------------------------------

set session $::env(HSIC_VIEW)
set views   $::env(HSIC_VIEWS_DIR)
set spef    [file join $views hakodate_sic.spef]
set extract $::env(HSIC_VIEWS_EXTRACT)
set start   [clock seconds]

# The flow's run target starts the session in the flow installation, so the
# session moves to the build folder before it writes anything.
file mkdir [file join $views work]
cd [file join $views work]

# ==============================================================================
# Database and libraries
# ==============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HSIC_VIEWS_ODB)

# A timing model is written with its own corner's Liberty alone. With the
# other corner loaded too, the fast model takes the slow clock-to-output and
# hides hold misses at the top. The SRAMs' typical view stands in every corner.
set corner_libs [dict create \
  slow $::env(WC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES) \
  typ  $::env(TC_NLDM_LIB_FILES)]

if {[dict exists $corner_libs $session]} {
  foreach lib [concat [dict get $corner_libs $session] $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [dict get $corner_libs $corner] $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# ==============================================================================
# Parasitics
# ==============================================================================

# ASAP7 has one RC set, so one SPEF serves every corner. A database that is
# not routed takes the placement estimate instead (EXTRACT=0).
if {$session ne "layout"} {
  if {$extract} {
    read_spef $spef
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}

set ::clock_tree_built $::env(HSIC_CLOCK_TREE)

switch $session {
  layout {
    # ==========================================================================
    # Abstract
    # ==========================================================================

    # write_abstract_lef blocks each occupied layer over the bounding box of
    # the block's shapes, which leaves the south margin open on M1 to M7 and
    # covers the supply pins on M8 and M9. Its routing obstructions are
    # therefore replaced by the whole die on M1 to M7.
    write_abstract_lef -bloat_occupied_layers abstract.lef

    set handle [open abstract.lef]
    set text [read $handle]
    close $handle
    if {![regexp {^(.*?\n)  OBS\n(.*?\n)  END\n(END hakodate_sic\n.*)$} $text -> head obstructions tail]} {
      error "abstract.lef has no obstruction section"
    }

    set die [[ord::get_db_block] getDieArea]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      format %.3f [ord::dbu_to_microns $value]
    }]

    set kept ""
    foreach {group layer} [regexp -all -inline {    LAYER (\S+) ;\n(?:     RECT [^\n]*\n)+} $obstructions] {
      if {![regexp {^M[0-9]+$} $layer]} {
        append kept $group
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      append kept "    LAYER $layer ;\n     RECT  $outline ;\n"
    }

    set handle [open $views/hakodate_sic.lef w]
    puts -nonewline $handle "$head  OBS\n$kept  END\n$tail"
    close $handle

    # ==========================================================================
    # Netlists
    # ==========================================================================

    # Fill and tap cells stay out of the functional netlist, as in the flow's
    # final netlist; the netlist for LVS keeps them with the supply pins.
    write_verilog -remove_cells [find_physical_only_masters] $views/hakodate_sic.v
    write_verilog -include_pwr_gnd $views/hakodate_sic_pg.v

    # ==========================================================================
    # Extraction
    # ==========================================================================

    # The platform's RC script gives M8 and M9 no resistance; the extraction
    # rules cover every layer. On a database without routing write_spef
    # only reports that there is nothing to write.
    if {$extract} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
      if {![file exists $spef]} {
        error "no SPEF written: the database has no routed wires"
      }
    }
  }

  func {
    read_sdc $::env(HSIC_FUNC_SDC)
    write_sdc -no_timestamp $views/hakodate_sic.sdc
  }

  shift {
    read_sdc [file join [file dirname $::env(HSIC_FUNC_SDC)] shift.sdc]
    write_sdc -no_timestamp $views/hakodate_sic_shift.sdc
  }

  slow - fast - typ {
    # ==========================================================================
    # Timing model
    # ==========================================================================

    # write_timing_model counts the clock port's driving cell into every arc,
    # so the model is written from the functional constraints without their
    # port drivers.
    set handle [open $::env(HSIC_FUNC_SDC)]
    set lines [split [read $handle] \n]
    close $handle
    set undriven [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $undriven] == [llength $lines]} {
      error "no set_driving_cell in $::env(HSIC_FUNC_SDC) to leave out"
    }

    set handle [open func_model.sdc w]
    puts -nonewline $handle [join $undriven \n]
    close $handle

    read_sdc func_model.sdc
    write_timing_model -library_name hakodate_sic_$session -cell_name hakodate_sic \
      $views/hakodate_sic_$session.lib
  }

  default {
    error "unknown view session $session"
  }
}

puts "views: $session written in [expr {[clock seconds] - $start}] s"
