# ------------------------------------------------------------------------------
# flow.sdc  Functional constraints with the scan controls left free
# ------------------------------------------------------------------------------

# The flow works on the functional mode with scan_en and scan_mode free.
# Held constant, their nets would get no buffers from repair (scan_en loads
# every flop), and the shift paths no hold repair. Sign-off holds them in
# each mode by case analysis.
source $::env(HSIC_FUNC_SDC)

unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
