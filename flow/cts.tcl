# ------------------------------------------------------------------------------
# cts.tcl  Timing repair against the built clock tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of the tree, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(HSIC_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
