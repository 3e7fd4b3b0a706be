#!/usr/bin/env bash
# [DESIGN=design.json] tests/cases/lockstep_windows/run_cases.sh
# each window mutant must fail the windows check on its own mask line alone
set -uo pipefail
cd "$(dirname "$0")/../../.."
here=tests/cases/lockstep_windows
work=${WORK_DIR:-build/cases/lockstep_windows}
design=${DESIGN:-design.json}
misses=0

# expect CASE ITEM: the patched lockstep copy fails with a FAIL line for ITEM and one for the check
expect() {
  local name=$1 item=$2 folder=$work/$1 status=0 failures
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! python3 - "$design" "$folder" <<'END'
import json, os, shutil, sys
design = json.load(open(sys.argv[1]))
folder = sys.argv[2]
sources = [f for f in design["files"] if os.path.basename(f) == "dfe_lockstep.sv"]
if len(sources) != 1:
    sys.exit(1)
shutil.copy(sources[0], folder)
design["files"] = [os.path.join(folder, "dfe_lockstep.sv") if f == sources[0] else f for f in design["files"]]
json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)
END
  then
    echo "FAIL case $name: no single lockstep source in $design"
    misses=$((misses + 1))
    return
  fi
  if ! patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -d "$folder" < "$here/$name.patch"; then
    echo "FAIL case $name: $here/$name.patch does not apply"
    misses=$((misses + 1))
    return
  fi

  DESIGN="$folder/design.json" WORK_DIR="$folder/run" scripts/lockstep_windows.sh > "$folder/check.log" 2>&1 || status=$?
  failures=$(grep -c '^FAIL ' "$folder/check.log")
  if [ $status -eq 1 ] && [ "$failures" -eq 2 ] && grep -qF "FAIL $item: " "$folder/check.log" \
      && grep -qF "FAIL lockstep windows: " "$folder/check.log"; then
    echo "PASS case $name: lockstep windows fails on $item"
  else
    echo "FAIL case $name: lockstep windows exit $status with $failures FAIL lines, see $folder/check.log"
    misses=$((misses + 1))
  fi
}

# bit 3 of the completion's late line stuck at 0 in line 115's compare, so 123 closes 115 too
expect line115_late_bit3 "line 115"
# the insertion's late compare for line 34 inverted
expect line34_late_inverted "line 34"

if [ $misses -gt 0 ]; then
  echo "FAIL cases: $misses of the lockstep windows cases missed"
  exit 1
fi
echo "PASS cases: every lockstep windows case failed its check"
