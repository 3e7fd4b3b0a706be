#!/usr/bin/env bash
# usage: tests/cases/comparator_campaign/run_closed_loop_case.sh NETLIST DESIGN CAMPAIGN_DIR OUT_DIR
# The closed-loop decider must fail on a fault that the campaign found latent, and pass
# on one that it found caught by the alarm in traffic.
set -uo pipefail
netlist=$1
design=$2
campaign=$3
out=$4
results=$campaign/results.csv
[ -f "$results" ] || { echo "FAIL closed-loop case: no $results, run the campaign first"; exit 2; }
pick() {
  awk -F, -v class="$1" 'NR > 2 && $5 == class { print $1 ":" $2; exit }' "$results"
}
latent=$(pick latent)
caught=$(pick "traffic alarm")
if [ -z "$latent" ] || [ -z "$caught" ]; then
  echo "FAIL closed-loop case: the campaign lists no latent or no traffic alarm fault"
  exit 2
fi
mkdir -p "$out"

scripts/comparator_closed_loop.py --netlist "$netlist" --design "$design" --campaign "$campaign" \
  --out "$out/caught" --faults "$caught" --jobs 4 > "$out/caught.log" 2>&1
status=$?
tail -n 2 "$out/caught.log"
if [ $status -ne 0 ]; then
  echo "FAIL closed-loop case: $caught, which the alarm catches in traffic, gave exit $status, not 0"
  exit 1
fi

scripts/comparator_closed_loop.py --netlist "$netlist" --design "$design" --campaign "$campaign" \
  --out "$out/latent" --faults "$latent" --jobs 4 > "$out/latent.log" 2>&1
status=$?
tail -n 3 "$out/latent.log"
if [ $status -ne 1 ] || ! grep -q "^latent: ${latent%:*} stuck at ${latent##*:} " "$out/latent/summary.txt"; then
  echo "FAIL closed-loop case: the latent fault $latent gave exit $status, and is not listed as latent"
  exit 1
fi
echo "PASS closed-loop case: $caught is caught, and the latent $latent fails the decider"
