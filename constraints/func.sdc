# ------------------------------------------------------------------------------
# func.sdc  Functional mode constraints of hakodate_sic
# ------------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Scan is off in functional operation: every clock gate follows its enable
# and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Core clock interfaces
# ==============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# samples
set_input_delay  {*}$core_outside -max 400 [get_ports in_*]
set_input_delay  {*}$core_outside -min 0   [get_ports in_*]
set_output_delay {*}$core_outside -max 450 [get_ports out_*]
set_output_delay {*}$core_outside -min 0   [get_ports out_*]

# downlink bus
set_input_delay  {*}$core_outside -max 550 [get_ports dl_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports dl_in*]
set_output_delay {*}$core_outside -max 500 [get_ports dl_out*]
set_output_delay {*}$core_outside -min 0   [get_ports dl_out*]

# ==============================================================================
# APB clock interface
# ==============================================================================

set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# Both resets are asserted asynchronously and pass a three-stage synchronizer.
# The bound keeps the synchronizer's first stage close to the port.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ==============================================================================
# Scan ports
# ==============================================================================

# scan_in reaches only scan inputs, which scan_en holds off, and scan_out is
# not read in functional operation, so both only keep a bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ==============================================================================
# Clock domain crossings
# ==============================================================================

# clk and pclk are asynchronous. Configuration and status cross as multi-bit
# words held stable under a four-phase handshake, so only a bound on the
# skew between the bits of a word is needed, and no hold check applies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
