#!/bin/bash
# -----------------------------------------------------------------------------
# run_control.sh  Builds and runs the control unit benches
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/control
mkdir -p "$build"
cd "$root"

options="--binary --timing --assert -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL"
status=0

# bench name, then its sources
benches=(
  "sic_input_tb rtl/sic_input.sv rtl/sic_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/sic_ram_256x64.sv macros/fakeram_256x64.v"
  "sic_output_tb rtl/sic_input.sv rtl/sic_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/sic_output.sv rtl/sic_ram_256x64.sv macros/fakeram_256x64.v"
  "sic_registers_tb rtl/sic_registers.sv rtl/sic_sync.sv rtl/sic_reset_sync.sv"
)

# A bench that does not build, crashes or prints no verdict fails
for entry in "${benches[@]}"; do
  read -r bench sources <<< "$entry"
  if ! verilator $options --top-module "$bench" -Mdir "$build/$bench" \
         "tb/unit/$bench.sv" $sources > "$build/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $build/$bench.build.log"
    status=1
    continue
  fi
  "$build/$bench/V$bench" ${PLUSARGS:-} > "$build/$bench.log" 2>&1
  grep -E "^(scenario|checked|apply|status|access)" "$build/$bench.log"
  if grep -q "TEST PASS" "$build/$bench.log"; then
    echo "$bench: PASS"
  else
    grep -E "ERROR|Error" "$build/$bench.log" | head -10
    echo "$bench: FAIL"
    status=1
  fi
done
exit $status
