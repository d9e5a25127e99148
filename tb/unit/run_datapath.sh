#!/bin/bash
# -----------------------------------------------------------------------------
# run_datapath.sh  Builds and runs the datapath load-enable benches
# -----------------------------------------------------------------------------
set -uo pipefail

runner=datapath
source "$(dirname "$0")/benches.sh"

options="$options -Wno-WIDTH"
summary="batch|block|checked|phase"
solver="$rtl/sic_solver.sv $rtl/sic_solver_multiplier.sv $rtl/sic_seed_rom.sv"
pairs="$rtl/sic_pair_engine.sv $rtl/sic_bins.sv $rtl/sic_complex_multiplier.sv $rtl/sic_covariance_update.sv
       $rtl/sic_cancellation.sv $rtl/sic_ram_256x128.sv macros/fakeram_256x128.v $solver"
spectral="$rtl/sic_spectral.sv $rtl/sic_fft_sequencer.sv $rtl/sic_butterfly.sv $rtl/sic_butterfly_address.sv
          $rtl/sic_product_sum.sv $rtl/sic_bank_map.sv $rtl/sic_pair_map.sv $rtl/sic_workspace.sv
          $rtl/sic_regfile_128x64.sv $rtl/sic_twiddle_rom.sv macros/fakeregfile_128x64.v"

verilator_bench sic_solver_loads_tb "$summary" $solver
verilator_bench sic_pair_engine_loads_tb "$summary" $pairs
verilator_bench sic_spectral_loads_tb "$summary" $spectral

exit $status
