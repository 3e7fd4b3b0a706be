#!/usr/bin/env bash
# [DESIGN=design.json] scripts/lockstep_windows.sh
# exit 0 pass, 1 a mask line or entry is skipped outside its own write window or checked in it,
# 2 the check could not run
set -uo pipefail
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/lockstep_windows}
bench=tests/lockstep_windows_tb.sv

give_up() {
  echo "FAIL lockstep windows: $1"
  exit 2
}

# the lockstep source and the queue depth that the top gives it
read -r lockstep depth < <(python3 - <<'EOF'
import json, os, re
design = json.load(open(os.environ.get("DESIGN", "design.json")))
files = design["files"]
lockstep = [f for f in files if os.path.basename(f) == "dfe_lockstep.sv"]
top = [f for f in files if os.path.basename(f) == design["top"] + ".sv"]
depth = ""
if top and os.path.isfile(top[0]):
    text = open(top[0]).read()
    if re.search(r"dfe_lockstep\s*#\(\s*\.DEPTH\s*\(\s*QUEUE_DEPTH\s*\)", text):
        found = re.search(r"parameter\s+int\s+QUEUE_DEPTH\s*=\s*(\d+)", text)
        depth = found.group(1) if found else ""
print(lockstep[0] if len(lockstep) == 1 else "-", depth or "-")
EOF
)
[ "${lockstep:--}" != - ] || give_up "no single dfe_lockstep.sv in ${DESIGN:-design.json}"
[ "${depth:--}" != - ] || give_up "no queue depth for the lockstep in the top of ${DESIGN:-design.json}"
for input in "$lockstep" "$bench"; do
  [ -f "$input" ] || give_up "no file $input"
done

mkdir -p "$work"
config=$work/lockstep_windows_config.sv
printf 'package lockstep_windows_config;\n  localparam int DEPTH = %d;\nendpackage\n' "$depth" > "$config"

log=$work/simulation.log
start=$(date +%s)
tools/sim.sh "$log" lockstep_windows_tb "$config" "$lockstep" "$bench"
status=$?
seconds=$(( $(date +%s) - start ))

pattern='^(PASS|FAIL) (line|entry) [0-9]+: '
grep -E "$pattern" "$log"
passed=$(grep -cE "^PASS (line|entry) [0-9]+: " "$log")
failed=$(grep -cE "^FAIL (line|entry) [0-9]+: " "$log")
# every mask line and entry must have reported
items=$(sed -n 's/^bench end: \([0-9]*\) items.*/\1/p' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$items" ] || [ $((passed + failed)) -ne "$items" ] || [ "$items" -ne $((128 + depth)) ]; then
  tail -n 5 "$log"
  give_up "the simulation ended with status $status after $seconds s and reported $((passed + failed)) of ${items:-no} items, see $log"
fi

if [ "$failed" -eq 0 ]; then
  echo "PASS lockstep windows: $lockstep skips every mask line and entry in its own two window cycles alone, $seconds s"
  exit 0
fi
echo "FAIL lockstep windows: $failed of $items items failed in $lockstep"
exit 1
