# -----------------------------------------------------------------------------
# benches.sh  Build, run and verdict steps shared by the unit runners
# -----------------------------------------------------------------------------

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

# RTL names the folder that the units are read from, so that a patched copy
# can be run. BUILD names the folder that the builds go to. Without it the
# builds of a copy are kept apart from those of rtl/.
rtl=${RTL:-rtl}
if [ -n "${BUILD:-}" ]; then
  build=$BUILD/$runner
elif [ "$rtl" = rtl ]; then
  build=$root/build/unit/$runner
else
  build=$root/build/unit/rtl_$(printf %s "$rtl" | cksum | cut -d' ' -f1)/$runner
fi
build_jobs=${BUILD_JOBS:-4}
run_limit=${RUN_LIMIT:-3600}
options="--binary --timing --assert -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL"
status=0

# Bench names given as arguments select a subset, and --list prints the
# runner's benches without running them.
list_only=0
if [ "${1:-}" = --list ]; then
  list_only=1
  shift
fi
selection=" $* "

selected() {
  if [ $list_only = 1 ]; then
    [ ${#selection} -le 2 ] || [[ "$selection" == *" $1 "* ]] && echo "$1"
    return 1
  fi
  [ ${#selection} -le 2 ] || [[ "$selection" == *" $1 "* ]]
}

if [ $list_only = 0 ]; then
  mkdir -p "$build"
  : > "$build/verdicts.txt"
fi

# ==============================================================================
# Verdicts
# ==============================================================================

# One line per bench in the runner's verdict file: the name, PASS or FAIL,
# and for a failure its kind. A bench that reported its own errors or
# stopped on an assertion fails with kind errors or assertion. One that did
# not build, crashed, ran out of time or printed no verdict fails with kind
# build, crash, timeout or no-verdict.
record() {
  local bench=$1 verdict=$2 kind=${3:-}
  if [ "$verdict" = PASS ]; then
    echo "$bench: PASS"
    echo "$bench PASS" >> "$build/verdicts.txt"
  else
    echo "$bench: FAIL ($kind)"
    echo "$bench FAIL $kind" >> "$build/verdicts.txt"
    status=1
  fi
}

# Kind of a finished run from its exit code and log, for benches that end
# with TEST PASS or TEST FAIL
run_kind() {
  local code=$1 log=$2
  if [ "$code" = 124 ]; then
    echo timeout
  elif grep -q "TEST FAIL" "$log"; then
    echo errors
  elif grep -q "Assertion failed" "$log"; then
    echo assertion
  elif [ "$code" != 0 ]; then
    echo crash
  elif ! grep -q "TEST PASS" "$log"; then
    echo no-verdict
  elif grep -qE "^ERROR|%Error" "$log"; then
    echo errors
  else
    echo pass
  fi
}

# ==============================================================================
# Verilator benches
# ==============================================================================

# verilator_bench NAME PATTERN SOURCES...: builds tb/unit/NAME.sv with the
# sources, runs it with PLUSARGS and prints the log lines that match PATTERN
verilator_bench() {
  local bench=$1 pattern=$2 kind code
  shift 2
  selected "$bench" || return 0
  if ! verilator $options --build-jobs "$build_jobs" --top-module "$bench" -Mdir "$build/$bench" \
         "tb/unit/$bench.sv" "$@" > "$build/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $build/$bench.build.log"
    record "$bench" FAIL build
    return 0
  fi
  timeout "$run_limit" "$build/$bench/V$bench" ${PLUSARGS:-} > "$build/$bench.log" 2>&1
  code=$?
  grep -E "^($pattern)" "$build/$bench.log"
  kind=$(run_kind $code "$build/$bench.log")
  if [ "$kind" = pass ]; then
    record "$bench" PASS
  else
    grep -E "ERROR|Error|Assertion" "$build/$bench.log" | head -10
    record "$bench" FAIL "$kind"
  fi
}
