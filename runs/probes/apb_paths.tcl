# ------------------------------------------------------------------------------
# apb_paths.tcl  Probe: APB port paths of a final database
# ------------------------------------------------------------------------------
# Written for runs/release15.rst. Run from the flow installation with
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=BUILD/flow \
#     FLOW_VARIANT=apb run RUN_SCRIPT=runs/probes/apb_paths.tcl
# or FLOW_VARIANT=eco for release 1.4's database (run 13). The database is
# timed with its own SPEF at SS and FF in the functional mode, with the
# committed constraints.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source /opt/signoff/sdc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(HSIC_FUNC_SDC)

set inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ==============================================================================
# Worst paths
# ==============================================================================

foreach {label corner delay} {
  "setup at SS" slow max
  "hold at FF"  fast min
} {
  puts "APB inputs to registers, $label"
  report_checks -from $inputs -path_delay $delay -corner $corner -format end -group_path_count 5
  puts "Registers to APB outputs, $label"
  report_checks -to $outputs -path_delay $delay -corner $corner -format end -group_path_count 3
  puts "Worst APB input path, $label"
  report_checks -from $inputs -path_delay $delay -corner $corner -fields {slew cap} -digits 1
}
