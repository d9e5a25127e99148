# ------------------------------------------------------------------------------
# synth.tcl  Synthesis keeping RTL registers, with inferred clock gates
# ------------------------------------------------------------------------------

# The stock script calls synth, opt and dfflibmap from Tcl. A procedure of
# that name, defined ahead of the stock script, shadows the Yosys command
# (yosys -import skips names that exist).

# ==============================================================================
# Register names and start states
# ==============================================================================

# A flop starts in an unknown state, which Yosys takes as a don't-care: it
# removes a register whose next state is constant and merges registers
# with equal next states. Scan and the comparison with the RTL find every
# register by its RTL name from the same start state, so every flop
# optimization runs with -keepdc.
proc opt {args} {
  yosys opt -keepdc {*}$args
}

# The stock coarse and fine scripts, changed in three ways. Register arrays
# become flops right after proc, because opt_mem_widen folds an array that
# is written word by word into one wide word and renames its bits
# (high_sum[1][18] became high_sum[0][37]). FSM recoding is left out, since
# it renames state bits. Every flop optimization keeps don't-cares.
# The coarse checks are left out as well: there, the out-of-range words of
# arrays whose depth is no power of two still show as undriven nets.
proc synth {args} {
  if {[lsearch -exact $args :fine] >= 0} {
    yosys hierarchy -check -top $::env(DESIGN_NAME)
    yosys proc
    yosys memory_collect
    yosys memory_map
    yosys flatten
    yosys opt_expr -keepdc
    yosys opt_clean
    yosys opt -nodffe -nosdff -keepdc
    yosys opt -keepdc
    yosys wreduce -keepdc
    yosys peepopt
    yosys opt_clean
    yosys alumacc
    yosys share
    yosys opt -keepdc
    yosys opt_clean
  } else {
    set extra_map [lindex $args [expr {[lsearch -exact $args -extra-map] + 1}]]
    yosys opt -fast -full -keepdc
    yosys opt -full -keepdc
    yosys techmap -map +/techmap.v -map $extra_map
    yosys opt -fast -keepdc
    yosys check
  }
}

# ==============================================================================
# Clock gates
# ==============================================================================

# The stock script maps flops with dfflibmap and offers no hook before it,
# so the gates are inferred just before mapping.
proc dfflibmap {args} {
  # A register with a synchronous reset has a defined state from reset on,
  # so one that can only hold its reset value goes, as in the stock flow.
  yosys opt_dff {t:$_SDFF*}
  yosys opt_clean

  # A synchronous reset that overrides the enable blocks gating. Such
  # registers are rewritten with the reset ORed into the enable, which
  # is equivalent, so they share a gate with the rest of their group.
  yosys dfflegalize \
    -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 \
    -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01 \
    -cell {$_DFF_???_} 01 -cell {$_DFFE_????_} 01 \
    -cell {$_DFFSR_???_} 01 -cell {$_DFFSRE_????_} 01 \
    -cell {$_DLATCH_?_} 01 -cell {$_DLATCH_???_} 01
  yosys opt_merge -keepdc
  yosys opt_clean

  # The test enable is tied low here and joined to scan_mode in the
  # floorplan, where the scan flops are swapped in.
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
