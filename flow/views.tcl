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

    set handle [open func_model_$session.sdc w]
    puts -nonewline $handle [join $undriven \n]
    close $handle

    read_sdc func_model_$session.sdc
    write_timing_model -library_name hakodate_sic_$session -cell_name hakodate_sic model_$session.lib

    # ==========================================================================
    # Derated arcs
    # ==========================================================================

    # write_timing_model leaves out the timing derates of the constraints (its
    # model is the same without them), and its setup, hold and clock-to-output
    # values fall tens of picoseconds on the optimistic side of the block's
    # own timing. Each of them is therefore set to the derated timing of the
    # block, and a clock-to-output table is shifted to meet it at the port's
    # load. The fast model takes the earliest clock-to-output, so that hold
    # at the top sees it, the other two the latest. Both clocks rise at 0.
    set output_side [expr {$session eq "fast" ? "min" : "max"}]
    set block_arcs [dict create]

    # inputs
    foreach port [all_inputs -no_clocks] {
      foreach rf {rise fall} {
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max \
                            -group_path_count 100000 -endpoint_path_count 1] {
          if {[$path_end target_clk] eq "NULL"} continue
          set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
          set latency [$path_end target_clk_delay]
          if {[$path_end min_max] eq "max"} {
            set type setup_rising
            set value [expr {($data - $latency + [$path_end margin]) * 1e12}]
          } else {
            set type hold_rising
            set value [expr {($latency + [$path_end margin] - $data) * 1e12}]
          }
          set key [list [get_full_name $port] [get_name [$path_end target_clk]] $type $rf]
          if {![dict exists $block_arcs $key] || $value > [dict get $block_arcs $key]} {
            dict set block_arcs $key $value
          }
        }
      }
    }

    # outputs
    # The arrivals are read at the port itself, as write_timing_model reads
    # them, because a false path to it (scan_out in hold) hides its path ends.
    set loads [dict create]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      dict set loads $name \
        [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $output_side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] -> clock]} continue
          set value [expr {[$path arrival] * 1e12}]
          set key [list $name $clock rising_edge $rf]
          if {![dict exists $block_arcs $key]
              || ($output_side eq "max" ? $value > [dict get $block_arcs $key] : $value < [dict get $block_arcs $key])} {
            dict set block_arcs $key $value
          }
        }
        $paths finish
      }
    }

    # model values
    set handle [open model_$session.lib]
    set lines [split [read -nonewline $handle] \n]
    close $handle

    set patched {}
    set changes {}
    set related ""
    set type ""
    set table ""
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set table ""
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
      } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        if {$related ne "" && $type ni {setup_rising hold_rising rising_edge}} {
          error "$pin has a $type arc, which is not set to the block's timing"
        }
      } elseif {[regexp {^\s*(rise|fall)_constraint\(|^\s*cell_(rise|fall)\(} $line -> rise_fall delay_rise_fall]} {
        set table [expr {$related eq "" ? "" : "$rise_fall$delay_rise_fall"}]
      } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table ""
      } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
        set index [split [string map {" " ""} $index] ,]
      } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\);?\s*)$} $line -> head numbers tail]} {
        set key [list $pin $related $type $table]
        if {![dict exists $block_arcs $key]} {
          error "no block timing for the $type arc of $pin from $related ($table)"
        }
        set numbers [split [string map {" " ""} $numbers] ,]
        set target [dict get $block_arcs $key]
        if {$type eq "rising_edge"} {
          # linear in load, between the two index points around it
          set load [dict get $loads $pin]
          set last [expr {[llength $index] - 2}]
          for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $load} {incr i} {}
          lassign [lrange $index $i [expr {$i + 1}]] x0 x1
          lassign [lrange $numbers $i [expr {$i + 1}]] y0 y1
          set shift [expr {$target - ($y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0))}]
        } else {
          set shift [expr {$target - [lindex $numbers 0]}]
        }
        set numbers [lmap number $numbers {format %.5f [expr {$number + $shift}]}]
        set line "$head[join $numbers ,]$tail"
        lappend changes [list [format %.1f $shift] $pin $type $table]
        set table ""
      }
      lappend patched $line
    }

    if {![llength $changes]} {
      error "model_$session.lib has no setup, hold or clock-to-output arc"
    }
    set handle [open $views/hakodate_sic_$session.lib w]
    puts $handle [join $patched \n]
    close $handle

    set largest [lindex [lsort -real -index 0 [lmap change $changes {
      lreplace $change 0 0 [expr {abs([lindex $change 0])}]
    }]] end]
    puts "views: $session model, [llength $changes] arcs set to the derated block timing,\
      largest change [lindex $largest 0] ps ([join [lrange $largest 1 end]])"
  }

  default {
    error "unknown view session $session"
  }
}

puts "views: $session written in [expr {[clock seconds] - $start}] s"
