# ------------------------------------------------------------------------------
# views_sdc_helper.sed  Constraints that lean on the sign-off helper
# ------------------------------------------------------------------------------

/^current_design /a\
source /opt/signoff/sdc.tcl\
set core_outside [at_mean_arrival clk]
0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/
