# ------------------------------------------------------------------------------
# views.tcl  Hand-off views of hakodate_sic, one session each
# ------------------------------------------------------------------------------

set session $::env(HSIC_VIEW)
set views   $::env(HSIC_VIEWS_DIR)
set work    [file join $views work]
set spef    [file join $views hakodate_sic.spef]
set extract $::env(HSIC_VIEWS_EXTRACT)

# Extraction leaves a capacitance table in the working directory, which is
# the flow installation, so the session works in the build folder instead.
file mkdir $work
cd $work

# ==============================================================================
# Database and libraries
# ==============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HSIC_VIEWS_ODB)

# A timing model is written with its own corner's Liberty alone. With the
# other corner loaded too, the fast model takes the slow clock-to-output and
# hides hold misses at the top. The SRAMs have a typical view only, which
# stands in every corner.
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

# ASAP7 has one RC set, so the one SPEF serves every corner. Without
# extraction (a database that is not routed) the placement estimate stands in.
if {$session ne "layout"} {
  if {$extract} {
    read_spef $spef
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}

# The constraints measure the port budgets from the mean clock arrival of
# the built tree.
set ::clock_tree_built $::env(HSIC_CLOCK_TREE)

switch $session {
  layout {
    # ==========================================================================
    # Abstract
    # ==========================================================================

    # write_abstract_lef blocks every occupied layer over the bounding box of
    # the block's shapes. That box leaves the south margin open on M1 to M7
    # and covers the supply pins on M8 and M9, so the routing obstructions
    # are replaced by the die on M1 to M7 and none on M8 and M9.
    write_abstract_lef -bloat_occupied_layers abstract.lef

    set die [[ord::get_db_block] getDieArea]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      format %.3f [ord::dbu_to_microns $value]
    }]
    set handle [open abstract.lef]
    set text [read $handle]
    close $handle
    if {![regexp {^(.*?\n)  OBS\n(.*?)\n  END\n(END hakodate_sic\n.*)$} $text -> head obstructions tail]} {
      error "abstract.lef has no obstruction section"
    }

    set kept {}
    foreach {layer rects} [regexp -all -inline {    LAYER (\S+) ;\n((?:     RECT [^\n]*\n?)+)} $obstructions] {
      if {![regexp {^M[1-9]$} $layer]} {
        append kept "    LAYER $layer ;\n[string trimright $rects \n]\n"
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

    # Fill and tap cells are left out of the functional netlist, as in the
    # flow's final netlist, and kept with the supply pins for LVS.
    write_verilog -remove_cells [find_physical_only_masters] $views/hakodate_sic.v
    write_verilog -include_pwr_gnd $views/hakodate_sic_pg.v

    # ==========================================================================
    # Parasitics
    # ==========================================================================

    # The platform's RC script gives M8 and M9 no resistance, so the values
    # come from its extraction rules.
    if {$extract} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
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
    # so the model is written from the functional constraints without the
    # port drivers; the top supplies its own.
    set handle [open $::env(HSIC_FUNC_SDC)]
    set lines [split [read $handle] \n]
    close $handle
    set undriven [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $undriven] == [llength $lines]} {
      error "no set_driving_cell found in $::env(HSIC_FUNC_SDC)"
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
