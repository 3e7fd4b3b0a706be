#!/usr/bin/env bash
# scripts/sched_signature.sh [RTL_FILE]
# The scheduler's lockstep signatures on two copies, one given a wrong-line or
# wrong-entry fault (tests/sched_signature_tb.sv). RTL_FILE stands in for
# rtl/dfe_sched.sv. Exit 0 pass, 1 an item failed, 2 the check could not run.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/sched_signature}
items=5
source=${1:-rtl/dfe_sched.sv}

give_up() {
  echo "FAIL sched signature: $1"
  exit 2
}

for input in "$source" tests/sched_signature_tb.sv; do
  [ -f "$input" ] || give_up "no file $input"
done
[ "$source" = rtl/dfe_sched.sv ] || echo "note: $source stands in for rtl/dfe_sched.sv"

log=$work/simulation.log
rm -f "$log"
tools/sim.sh "$log" sched_signature_tb "$source" tests/sched_signature_tb.sv
status=$?

grep -E '^(PASS|FAIL) [a-z_]+: ' "$log"
passed=$(grep -cE '^PASS [a-z_]+: ' "$log")
failed=$(grep -cE '^FAIL [a-z_]+: ' "$log")
if [ $status -ne 0 ] || ! grep -q '^bench end: ' "$log" || [ $((passed + failed)) -ne $items ] || grep -q '^FAIL watchdog: ' "$log"; then
  tail -n 5 "$log"
  give_up "the simulation ended with status $status and reported $((passed + failed)) of $items items, see $log"
fi
if [ "$failed" -eq 0 ]; then
  echo "PASS sched signature: a wrong line or entry in one copy changes a signature, equal copies agree"
  exit 0
fi
echo "FAIL sched signature: $failed of $items items failed"
exit 1
