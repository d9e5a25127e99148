# ------------------------------------------------------------------------------
# final_rc.tcl  Resistance of the supply mesh layers for the final report
# ------------------------------------------------------------------------------

# The platform's RC script stops at M7. M8 and M9 carry only the supply
# mesh; their sheet values are the extraction rules', in the units of the
# platform's own script.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
