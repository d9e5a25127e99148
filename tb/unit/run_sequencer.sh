#!/bin/bash
# -----------------------------------------------------------------------------
# run_sequencer.sh  Builds and runs the sequencer, workspace and spectral benches
# -----------------------------------------------------------------------------
set -uo pipefail

runner=sequencer
source "$(dirname "$0")/benches.sh"

verilator_bench sic_sequencer_tb "checked" $rtl/sic_sequencer.sv
verilator_bench sic_workspace_tb "checked" $rtl/sic_workspace.sv $rtl/sic_regfile_128x64.sv \
  macros/fakeregfile_128x64.v

# The spectral bench is driven and compared by its script, which reads RTL.
# The pass sequencer issues its staging reads through it.
spectral() {
  local log=$build/sic_spectral_tb.log code kind
  selected sic_spectral_tb || return 0
  RTL="$rtl" timeout "$run_limit" python3 tb/unit/sic_spectral_check.py --blocks "${SPECTRAL_BLOCKS:-6}" \
    --busy 30 --work "$build/sic_spectral_tb" --build-jobs "$build_jobs" > "$log" 2>&1
  code=$?
  if [ $code = 124 ]; then
    kind=timeout
  elif grep -q "^build failed" "$log"; then
    kind=build
  elif grep -q "Assertion failed" "$log"; then
    kind=assertion
  elif grep -q "^FAIL: [0-9]* mismatches" "$log"; then
    kind=errors
  elif grep -q "^FAIL" "$log" || [ $code != 0 ]; then
    kind=crash
  elif grep -q "^PASS: " "$log"; then
    kind=pass
  else
    kind=no-verdict
  fi
  if [ $kind = pass ]; then
    grep "^PASS: " "$log"
    record sic_spectral_tb PASS
  else
    grep -E "Error|Assertion|^FAIL|mismatch" "$log" | head -10
    record sic_spectral_tb FAIL $kind
  fi
}
spectral

exit $status
