#!/bin/bash
# -----------------------------------------------------------------------------
# run_mutant.sh  Runs the benches that one mutant patch must fail
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=$1
patch_file=$2
name=$(basename "$patch_file" .patch)
runner=${name%%__*}
benches=$(sed -n '1,10s/^# bench: *//p' "$patch_file")
folder=$out/$name

rm -rf "$folder"
mkdir -p "$folder"
if [ -z "$benches" ] || [ ! -x "tb/unit/run_$runner.sh" ]; then
  echo "ERROR   $name  no bench or no runner named"
  exit 1
fi

# A copy of rtl/ with the patch applied exactly, without fuzz
cp -r rtl "$folder/rtl"
if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$folder" < "$patch_file" > "$folder/patch.log" 2>&1; then
  echo "ERROR   $name  the patch does not apply, see $folder/patch.log"
  exit 1
fi

RTL=$folder/rtl BUILD=$folder/build BUILD_JOBS=${BUILD_JOBS:-1} \
  "tb/unit/run_$runner.sh" $benches > "$folder/run.log" 2>&1

# Every bench named must fail. A build failure does not count, since the
# bench then checked nothing.
caught=1
results=()
for bench in $benches; do
  read -r _ result kind < <(grep "^$bench " "$folder/build/$runner/verdicts.txt" 2>/dev/null || echo "$bench none")
  results+=("$bench $result${kind:+ $kind}")
  if [ "$result" != FAIL ] || [ "$kind" = build ]; then
    caught=0
  fi
done
summary=$(printf '%s, ' "${results[@]}")
if [ $caught = 1 ]; then
  echo "caught  $name  ${summary%, }"
else
  echo "MISSED  $name  ${summary%, }, see $folder/run.log"
  exit 1
fi
