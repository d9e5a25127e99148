#!/bin/bash
# -----------------------------------------------------------------------------
# run_pair_engine.sh  Builds and runs the pair subsystem unit benches
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/pairs
mkdir -p "$build"
cd "$root"

rtl="rtl/sic_pair_engine.sv rtl/sic_bins.sv rtl/sic_solver.sv rtl/sic_complex_multiplier.sv
     rtl/sic_solver_multiplier.sv rtl/sic_covariance_update.sv rtl/sic_cancellation.sv
     rtl/sic_seed_rom.sv rtl/sic_ram_256x128.sv macros/fakeram_256x128.v"
warnings="-Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL"
status=0

# multiplier benches
for unit in sic_complex_multiplier sic_solver_multiplier; do
  verilator --binary --timing $warnings --top-module ${unit}_tb -Mdir "$build/$unit" \
    tb/unit/${unit}_tb.sv rtl/$unit.sv > "$build/$unit.build.log" 2>&1
  "$build/$unit/V${unit}_tb" | tee "$build/$unit.log" | grep -E "passed|FAIL" || true
  grep -q " 0 failed" "$build/$unit.log" || status=1
done

# subsystem bench, every multiplier count against every vector file
python3 tb/unit/pair_engine_vectors.py "$build/vectors" --seed "${SEED:-1}"
for count in ${MULTIPLIERS:-2 3 4}; do
  verilator --binary --timing $warnings --top-module sic_pair_engine_tb -GMULTIPLIERS=$count \
    -Mdir "$build/engine_m$count" tb/unit/sic_pair_engine_tb.sv $rtl > "$build/engine_m$count.build.log" 2>&1
  for vectors in "$build"/vectors/*.txt; do
    name=$(basename "$vectors" .txt)
    echo "MULTIPLIERS=$count $name"
    "$build/engine_m$count/Vsic_pair_engine_tb" +vectors="$vectors" > "$build/engine_m${count}_$name.log" 2>&1 || true
    grep -E "passed|FAIL|longest" "$build/engine_m${count}_$name.log" | head -25 || true
    grep -q " 0 failed" "$build/engine_m${count}_$name.log" || status=1
  done
done

# four-state run of the subsystem bench (Icarus)
for count in ${MULTIPLIERS:-2 3 4}; do
  iverilog -g2012 -P sic_pair_engine_tb.MULTIPLIERS=$count -s sic_pair_engine_tb \
    -o "$build/icarus_m$count.vvp" tb/unit/sic_pair_engine_tb.sv $rtl > "$build/icarus_m$count.build.log" 2>&1
  for vectors in "$build"/vectors/*.txt; do
    name=$(basename "$vectors" .txt)
    echo "MULTIPLIERS=$count $name (Icarus)"
    vvp -n "$build/icarus_m$count.vvp" +vectors="$vectors" > "$build/icarus_m${count}_$name.log" 2>&1 || true
    grep -E "passed|FAIL" "$build/icarus_m${count}_$name.log" | head -25 || true
    grep -q " 0 failed" "$build/icarus_m${count}_$name.log" || status=1
  done
done
exit $status
