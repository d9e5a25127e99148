#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci_step.sh  Runs one CI step and records its verdict and time
# ------------------------------------------------------------------------------
set -u

out=$1
name=$2
shift 2

mkdir -p "$out"
rm -f "$out/$name.verdict" "$out/$name.seconds"
echo "=== $name: $*"
start=$(date +%s)
if "$@" > "$out/$name.log" 2>&1; then
  verdict=passed
else
  verdict=failed
fi

# A sign-off run passes here only with its own verdict line, never on the exit
# code alone.
if [ "$verdict" = passed ] && grep -Eq "^signoff [0-9]" "$out/$name.log"; then
  grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" "$out/$name.log" || verdict=failed
fi

seconds=$(( $(date +%s) - start ))
tail -n 25 "$out/$name.log"
echo "$seconds" > "$out/$name.seconds"
echo "$verdict" > "$out/$name.verdict"
echo "=== $name $verdict in $seconds s"
