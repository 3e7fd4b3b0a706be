#!/usr/bin/env bash
# [DESIGN=design.json] scripts/reset_x.sh [RTL_FILE]...
# each RTL_FILE stands in for the design file of the same name
# exit 0 pass, 1 an output is unknown, 2 the check could not run
set -uo pipefail
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/reset_x}
clock_gate=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
items=17

give_up() {
  echo "FAIL reset x: $1"
  exit 2
}

mapfile -t sources < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN", "design.json")))["files"]))')
[ ${#sources[@]} -gt 0 ] || give_up "no RTL files in ${DESIGN:-design.json}"
for replacement in "$@"; do
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || give_up "$replacement replaces no design file"
  echo "note: $replacement stands in for the design file"
done
for input in "${sources[@]}" tb/fakeram7_128x64.sv tests/reset_x_tb.sv "$clock_gate"; do
  [ -f "$input" ] || give_up "no file $input"
done

log=$work/simulation.log
start=$(date +%s)
tools/sim.sh "$log" reset_x_tb -c "$clock_gate" "${sources[@]}" tb/fakeram7_128x64.sv tests/reset_x_tb.sv
status=$?
seconds=$(( $(date +%s) - start ))

pattern='^(PASS|FAIL) [a-z_]+: '
grep -E "$pattern" "$log"
passed=$(grep -cE "^PASS [a-z_]+: " "$log")
failed=$(grep -cE "^FAIL [a-z_]+: " "$log")
if [ $status -ne 0 ] || ! grep -q '^bench end: ' "$log" || [ $((passed + failed)) -ne $items ]; then
  tail -n 5 "$log"
  give_up "the simulation ended with status $status after $seconds s and reported $((passed + failed)) of $items items, see $log"
fi

if [ "$failed" -eq 0 ]; then
  echo "PASS reset x: every control output known from reset release, through idle and traffic, $seconds s"
  exit 0
fi
echo "FAIL reset x: $failed of $items items failed"
exit 1
