# ------------------------------------------------------------------------------
# sram_check_derate.tcl  SRAM check values under each timing derate
# ------------------------------------------------------------------------------

# Run as: sta -no_splash -exit runs/probes/sram_check_derate.tcl
# One LVT flop at FF drives we_in of a fakeram_256x128, and the library
# setup and hold times of that pin are reported with the project's derates
# on the SRAM's delays only, then with a check derate of 0.90 early and
# 1.10 late, then with 1.10 on both sides.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set netlist  [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] sram_check_derate.v]

set channel [open $netlist w]
puts $channel {module probe (input clk, input d, output [127:0] q);
  wire launch;
  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(d), .QN(launch));
  fakeram_256x128 sram (.clk(clk), .we_in(launch), .ce_in(1'b1), .addr_in(8'b0), .wd_in(128'b0), .rd_out(q));
endmodule}
close $channel

read_liberty $platform/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
read_liberty $platform/fakeram_256x128.lib
read_verilog $netlist
link_design probe
create_clock -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set sram [get_lib_cells */fakeram_256x128]

proc report_we_in {label} {
  puts "== $label"
  report_checks -path_delay min -to [get_pins sram/we_in] -digits 2
  report_checks -path_delay max -to [get_pins sram/we_in] -digits 2
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram
report_we_in "delay derate only"

set_timing_derate -early 0.90 -cell_check $sram
set_timing_derate -late  1.10 -cell_check $sram
report_we_in "check derate 0.90 early, 1.10 late"

set_timing_derate -early 1.10 -cell_check $sram
report_we_in "check derate 1.10 early and late"
