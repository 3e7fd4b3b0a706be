#!/usr/bin/env bash
# [DESIGN=design.json] scripts/capture_check.sh [RTL_FILE]...
# each RTL_FILE stands in for the design file of the same name
# exit 0 pass, 1 a write-buffer consumer found another read's data, 2 the check could not run
set -uo pipefail
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/capture_check}
clock_gate=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=(workload order ecc)

give_up() {
  echo "FAIL capture check: $1"
  exit 2
}

mapfile -t sources < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN", "design.json")))["files"]))')
mapfile -t bench < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN", "design.json")))["bench"]["files"]))')
[ ${#sources[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || give_up "no RTL or bench files in ${DESIGN:-design.json}"
period=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN", "design.json")))["clocks"][0]["period_ns"])') \
  || give_up "no core clock period in ${DESIGN:-design.json}"
SIM_TIMESCALE=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN", "design.json")))["bench"].get("timescale", "1ns/1ps"))') \
  || give_up "no bench in ${DESIGN:-design.json}"
export SIM_TIMESCALE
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
for input in "${sources[@]}" "${bench[@]}" tb/fakeram7_128x64.sv tb/dfe_wbuf_capture_check.sv "$clock_gate"; do
  [ -f "$input" ] || give_up "no file $input"
done

# the checker is bound into dfe_wbuf, so it joins the top-level bench here and not in sign-off's
failed=0
for run in "${runs[@]}"; do
  log=$work/$run.log
  rm -f "$log"
  tools/sim.sh "$log" dfe_tb -c "$clock_gate" "${sources[@]}" tb/fakeram7_128x64.sv "${bench[@]}" \
    tb/dfe_wbuf_capture_check.sv "+test=$run" "+period_ns=$period"
  status=$?
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  if grep -q 'on wbuf capture' "$log"; then
    echo "FAIL $run: $(grep -m 1 'on wbuf capture' "$log")"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    tail -n 5 "$log"
    give_up "run $run ended with status $status and '$last', see $log"
  else
    echo "PASS $run: every write-buffer consumer took its own read"
  fi
done

if [ $failed -eq 0 ]; then
  echo "PASS capture check: each capture bank clocked only after its own read, held for every consumer"
  exit 0
fi
echo "FAIL capture check: $failed of ${#runs[@]} runs failed"
exit 1
