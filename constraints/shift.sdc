# ------------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of hakodate_sic
# ------------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Shift: every clock gate is open, the reset synchronizers are bypassed and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while shifting, because the bypass
# would otherwise clear every chain.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ==============================================================================
# Port environment
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]

# Their setup and hold checks grow by the same 10%. OpenSTA scales a hold
# check by the early factor, hence 1.10 on both sides.
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]

# ==============================================================================
# Scan chains
# ==============================================================================

# Chains 0 to 14 shift on clk and chain 15 on pclk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0    [get_ports $core_scan_out]

set_input_delay  {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0    [get_ports {scan_out[15]}]

# ==============================================================================
# Functional ports
# ==============================================================================

set held_inputs     [get_ports {in_* dl_in* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set ignored_outputs [get_ports {out_* dl_out* apb_prdata* apb_pready apb_pslverr}]

# The tester holds the functional inputs steady and ignores the functional
# outputs while it shifts, so these ports only get the bound of an
# asynchronous port and no hold check.
set_max_delay 1000 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs
set_max_delay 1000 -ignore_clock_latency -to $ignored_outputs
set_false_path -hold -to $ignored_outputs

# ==============================================================================
# Clock domain crossings
# ==============================================================================

# clk and pclk stay asynchronous in shift. Each chain runs on one clock, and
# the functional crossings keep the bound and the reason of the functional
# mode: handshaked multi-bit words, so no hold check applies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
