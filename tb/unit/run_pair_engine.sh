#!/bin/bash
# -----------------------------------------------------------------------------
# run_pair_engine.sh  Builds and runs the pair subsystem unit benches
# -----------------------------------------------------------------------------
set -uo pipefail

runner=pair_engine
source "$(dirname "$0")/benches.sh"

options="--binary --timing -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL"
engine="$rtl/sic_pair_engine.sv $rtl/sic_bins.sv $rtl/sic_solver.sv $rtl/sic_complex_multiplier.sv
        $rtl/sic_solver_multiplier.sv $rtl/sic_covariance_update.sv $rtl/sic_cancellation.sv
        $rtl/sic_seed_rom.sv $rtl/sic_ram_256x128.sv macros/fakeram_256x128.v"

# These benches end with a count line 'UNIT: P passed, F failed'. A run
# passes with some checks passed and none failed.
run_kind_count() {
  local code=$1 log=$2 unit=$3
  if [ "$code" = 124 ]; then
    echo timeout
  elif grep -qE "^$unit: [0-9]+ passed, [1-9][0-9]* failed" "$log"; then
    echo errors
  elif [ "$code" != 0 ]; then
    echo crash
  elif grep -qE "^$unit: [1-9][0-9]* passed, 0 failed" "$log"; then
    echo pass
  else
    echo no-verdict
  fi
}

# The worst kind of a bench's runs: a build failure over a crash or
# timeout, these over reported errors
worst() {
  local kind
  for kind in build crash timeout no-verdict errors; do
    [[ " $* " == *" $kind "* ]] && { echo $kind; return; }
  done
  echo pass
}

# ==============================================================================
# Multiplier benches
# ==============================================================================

for unit in sic_complex_multiplier sic_solver_multiplier; do
  selected ${unit}_tb || continue
  if ! verilator $options --build-jobs "$build_jobs" --top-module ${unit}_tb -Mdir "$build/$unit" \
         tb/unit/${unit}_tb.sv $rtl/$unit.sv > "$build/$unit.build.log" 2>&1; then
    echo "${unit}_tb: build failed, see $build/$unit.build.log"
    record ${unit}_tb FAIL build
    continue
  fi
  timeout "$run_limit" "$build/$unit/V${unit}_tb" > "$build/$unit.log" 2>&1
  kind=$(run_kind_count $? "$build/$unit.log" $unit)
  grep -E "passed|FAIL" "$build/$unit.log" | head -10
  if [ $kind = pass ]; then
    record ${unit}_tb PASS
  else
    record ${unit}_tb FAIL $kind
  fi
done

# ==============================================================================
# Subsystem bench
# ==============================================================================

# Every multiplier count against every vector file, in Verilator and in a
# four-state run with Icarus. The bench passes when every run passes.
engine_bench() {
  local kinds="" count vectors name log
  selected sic_pair_engine_tb || return 0
  if ! python3 tb/unit/pair_engine_vectors.py "$build/vectors" --seed "${SEED:-1}" > "$build/vectors.log" 2>&1; then
    record sic_pair_engine_tb FAIL build
    return 0
  fi
  for count in ${MULTIPLIERS:-2 3 4}; do
    if verilator $options --build-jobs "$build_jobs" --top-module sic_pair_engine_tb -GMULTIPLIERS=$count \
         -Mdir "$build/engine_m$count" tb/unit/sic_pair_engine_tb.sv $engine > "$build/engine_m$count.build.log" 2>&1
    then
      for vectors in "$build"/vectors/*.txt; do
        name=$(basename "$vectors" .txt)
        log=$build/engine_m${count}_$name.log
        echo "MULTIPLIERS=$count $name"
        timeout "$run_limit" "$build/engine_m$count/Vsic_pair_engine_tb" +vectors="$vectors" > "$log" 2>&1
        kinds+=" $(run_kind_count $? "$log" sic_pair_engine)"
        grep -E "passed|FAIL|longest|load rules" "$log" | head -25
      done
    else
      echo "MULTIPLIERS=$count: build failed, see $build/engine_m$count.build.log"
      kinds+=" build"
    fi
    if iverilog -g2012 -P sic_pair_engine_tb.MULTIPLIERS=$count -s sic_pair_engine_tb \
         -o "$build/icarus_m$count.vvp" tb/unit/sic_pair_engine_tb.sv $engine > "$build/icarus_m$count.build.log" 2>&1
    then
      for vectors in "$build"/vectors/*.txt; do
        name=$(basename "$vectors" .txt)
        log=$build/icarus_m${count}_$name.log
        echo "MULTIPLIERS=$count $name (Icarus)"
        timeout "$run_limit" vvp -n "$build/icarus_m$count.vvp" +vectors="$vectors" > "$log" 2>&1
        kinds+=" $(run_kind_count $? "$log" sic_pair_engine)"
        grep -E "passed|FAIL" "$log" | head -25
      done
    else
      echo "MULTIPLIERS=$count (Icarus): build failed, see $build/icarus_m$count.build.log"
      kinds+=" build"
    fi
  done
  kind=$(worst ${kinds:-no-verdict})
  if [ $kind = pass ]; then
    record sic_pair_engine_tb PASS
  else
    record sic_pair_engine_tb FAIL $kind
  fi
}
engine_bench

exit $status
