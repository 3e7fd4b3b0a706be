#!/usr/bin/env bash
# [DESIGN=design.json] [SELFTEST_BENCH=tests/lockstep_selftest_tb.sv] scripts/lockstep_selftest.sh
# exit 0 pass, 1 a BIST run did not report the planted fault, 2 the check could not run
set -uo pipefail
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/lockstep_selftest}
clock_gate=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

give_up() {
  echo "FAIL lockstep self-test: $1"
  exit 2
}

mapfile -t sources < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN", "design.json")))["files"]))')
[ ${#sources[@]} -gt 0 ] || give_up "no RTL files in ${DESIGN:-design.json}"
bench=${SELFTEST_BENCH:-tests/lockstep_selftest_tb.sv}
for input in "${sources[@]}" tb/fakeram7_128x64.sv "$bench" "$clock_gate"; do
  [ -f "$input" ] || give_up "no file $input"
done

log=$work/simulation.log
start=$(date +%s)
tools/sim.sh "$log" lockstep_selftest_tb -c "$clock_gate" "${sources[@]}" tb/fakeram7_128x64.sv "$bench"
status=$?
seconds=$(( $(date +%s) - start ))

pattern='^(PASS|FAIL) [a-z -]+: '
grep -E "$pattern" "$log"
passed=$(grep -cE "^PASS [a-z -]+: " "$log")
failed=$(grep -cE "^FAIL [a-z -]+: " "$log")
# the bench names its item count at the end, and every item must have reported
items=$(sed -n 's/^bench end: \([0-9]*\) items.*/\1/p' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$items" ] || [ $((passed + failed)) -ne "$items" ]; then
  tail -n 5 "$log"
  give_up "the simulation ended with status $status after $seconds s and reported $((passed + failed)) of ${items:-no} items, see $log"
fi

if [ "$failed" -eq 0 ]; then
  echo "PASS lockstep self-test: every planted fault fails a BIST run and the clean run passes, $seconds s"
  exit 0
fi
echo "FAIL lockstep self-test: $failed of $items items failed"
exit 1
