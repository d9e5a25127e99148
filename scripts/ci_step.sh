#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci_step.sh  Runs one CI step and records its verdict
# ------------------------------------------------------------------------------
set -u

out=$1
name=$2
shift 2

mkdir -p "$out"
echo "=== $name: $*"
if "$@" > "$out/$name.log" 2>&1; then
  verdict=passed
else
  verdict=failed
fi

# A sign-off run passes here only with its own verdict line, never on the exit
# code alone.
if [ "$verdict" = passed ] && grep -q "^signoff 1\." "$out/$name.log"; then
  grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" "$out/$name.log" || verdict=failed
fi

tail -n 25 "$out/$name.log"
echo "$verdict" > "$out/$name.verdict"
echo "=== $name $verdict"
