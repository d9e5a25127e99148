# ------------------------------------------------------------------------------
# synth.tcl  Synthesis with clock gates inferred from register enables
# ------------------------------------------------------------------------------

# The stock script maps flops with dfflibmap and offers no hook before it.
# A procedure of that name, defined ahead of the stock script, shadows the
# Yosys command (yosys -import skips names that exist), so the gates are
# inferred just before mapping.
proc dfflibmap {args} {
  # A synchronous reset that overrides the enable blocks gating. Such
  # registers are rewritten with the reset ORed into the enable, which
  # is equivalent, so they share a gate with the rest of their group.
  yosys dfflegalize \
    -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 \
    -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01 \
    -cell {$_DFF_???_} 01 -cell {$_DFFE_????_} 01 \
    -cell {$_DFFSR_???_} 01 -cell {$_DFFSRE_????_} 01 \
    -cell {$_DLATCH_?_} 01 -cell {$_DLATCH_???_} 01
  yosys opt_merge
  yosys opt_clean

  # The test enable is tied low here and joined to scan_mode in the
  # floorplan, where the scan flops are swapped in.
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
