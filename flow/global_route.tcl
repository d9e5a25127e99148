# ------------------------------------------------------------------------------
# global_route.tcl  Layer adjustments for global routing
# ------------------------------------------------------------------------------

# The detailed router needs much of M2 and M3 for pin access, which the
# platform's flat 0.25 leaves to signal wiring: run 6 loaded M2 to 37% and
# M5 to 8% of their capacity and took 18,225 violations into its first
# detailed pass. These adjustments move signal demand up the stack.
set_global_routing_layer_adjustment M2    0.60
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4    0.30
set_global_routing_layer_adjustment M5-M7 0.15
