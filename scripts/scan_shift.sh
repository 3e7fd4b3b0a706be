#!/usr/bin/env bash
# scripts/scan_shift.sh NETLIST [CHAIN_REPORT]
# exit 0 pass, 1 a chain fails, 2 the check could not run
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-}
report=${2:-$(dirname "$netlist")/reports/scan_chains.rpt}
work=${WORK_DIR:-build/scan_shift}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

give_up() {
  echo "FAIL scan shift: $1"
  exit 2
}

for input in "$netlist" "$report" tb/fakeram7_128x64.sv tests/scan_shift_tb.sv; do
  [ -f "$input" ] || give_up "no file $input"
done
mkdir -p "$work"

# chains of the netlist, with the lengths that the stitch reported
chains=$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;.*/\1/p' "$netlist")
[ -n "$chains" ] || give_up "no scan_out bus in $netlist"
chains=$((chains + 1))
if ! awk -v chains="$chains" -v out="$work/lengths.hex" '
    NR > 1 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { length_of[$1] = $3 }
    END {
      for (chain = 0; chain < chains; chain++) {
        if (!(chain in length_of)) {
          print "FAIL chain " chain ": not in the stitch report"
          missing++
        }
        printf "%x\n", length_of[chain] > out
      }
      exit (missing > 0)
    }' "$report"; then
  echo "FAIL scan shift: the stitch report lacks chains of $(basename "$netlist")"
  exit 1
fi

# every scan flop of the netlist must sit on a chain
flops=$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist")
stitched=$(awk 'NR > 1 && $1 ~ /^[0-9]+$/ { total += $3 } END { print total + 0 }' "$report")
if [ "$flops" -eq "$stitched" ] && [ "$flops" -gt 0 ]; then
  echo "PASS flops: $flops scan flops in the netlist, all in the report"
  flop_failed=0
else
  echo "FAIL flops: $flops scan flops in the netlist, $stitched in the report"
  flop_failed=1
fi

# the kit's models cover the RVT cells alone, so the netlist copy names each cell by its
# RVT twin, which has the same function
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$work/netlist.v"

models=()
for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  models+=(-c "$model")
done
log=$work/simulation.log
start=$(date +%s)
tools/sim.sh "$log" scan_shift_tb "${models[@]}" tb/fakeram7_128x64.sv "$work/netlist.v" \
  tests/scan_shift_tb.sv "+lengths=$work/lengths.hex"
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(PASS|FAIL) chain [0-9]+: ' "$log"
passed=$(grep -cE '^PASS chain [0-9]+: ' "$log")
failed=$(grep -cE '^FAIL chain [0-9]+: ' "$log")
if [ $status -ne 0 ] || ! grep -q '^bench end: ' "$log" || [ $((passed + failed)) -ne "$chains" ]; then
  tail -n 5 "$log"
  give_up "the simulation ended with status $status after $seconds s and reported $((passed + failed)) of $chains chains, see $log"
fi

if [ "$failed" -eq 0 ] && [ $flop_failed -eq 0 ]; then
  echo "PASS scan shift: $passed chains and $flops flops of $(basename "$netlist") shift, $seconds s"
  exit 0
fi
echo "FAIL scan shift: $failed of $chains chains of $(basename "$netlist") wrong"
exit 1
