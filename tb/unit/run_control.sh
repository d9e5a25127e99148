#!/bin/bash
# -----------------------------------------------------------------------------
# run_control.sh  Builds and runs the control unit benches
# -----------------------------------------------------------------------------
set -uo pipefail

runner=control
source "$(dirname "$0")/benches.sh"

summary="scenario|checked|apply|status|access|settings|wait|gates|idle|reset"
input="$rtl/sic_input.sv $rtl/sic_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v $rtl/sic_ram_256x64.sv
       macros/fakeram_256x64.v"
registers="$rtl/sic_registers.sv $rtl/sic_sync.sv $rtl/sic_reset_sync.sv"
top="$(ls $rtl/*.sv) tb/models/ICGx1_ASAP7_75t_R.v macros/fakeram_256x64.v macros/fakeram_256x128.v
     macros/fakeregfile_128x64.v"

# input and output units
verilator_bench sic_input_tb "$summary" $input
verilator_bench sic_output_tb "$summary" $input $rtl/sic_output.sv
verilator_bench sic_output_loads_tb "$summary" $input $rtl/sic_output.sv

# register file
verilator_bench sic_registers_tb "$summary" $registers
verilator_bench sic_registers_access_tb "$summary" $registers
verilator_bench sic_registers_wait_tb "$summary" $registers

# unit gates of the macro top
verilator_bench hakodate_sic_gates_tb "$summary" $top
verilator_bench hakodate_sic_gate_cycles_tb "$summary" $top

exit $status
