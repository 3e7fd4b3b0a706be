#!/usr/bin/env bash
# usage: tests/cases/comparator_campaign/run_routed_case.sh ROUTED SYNTHESIZED MODULES DESIGN CAMPAIGN_DIR OUT_DIR
# A buffer that the router added to the comparator, doubled behind an OR2, must make the
# routed campaign fail and name its stuck-at 0 latent, while the same buffer as routed passes.
set -uo pipefail
routed=$1
synthesized=$2
modules=$3
design=$4
campaign=$5
out=$6
here=tests/cases/comparator_campaign
results=$campaign/results.csv
if [ ! -f "$results" ] || [ ! -d "$campaign/traces" ]; then
  echo "FAIL routed campaign case: no $results or traces, run the routed campaign first"
  exit 2
fi
if ! grep -qx "routed netlist: $(realpath -s "$routed")" "$campaign/summary.txt"; then
  echo "FAIL routed campaign case: $campaign was not made from $routed"
  exit 2
fi
mkdir -p "$out"
run() {
  scripts/comparator_routed.py --routed "$1" --synthesized "$synthesized" --modules "$modules" --design "$design" \
    --out "$out/$2" --traces "$campaign/traces" --sites "$3" --jobs 6 > "$out/$2.log" 2>&1
}

# planted netlist and its three cells
if ! python3 $here/plant_routed.py "$routed" "$results" "$out/planted.v" > "$out/planted_cells.txt"; then
  echo "FAIL routed campaign case: the latent fault could not be planted"
  exit 2
fi
buffer=$(head -n 1 "$out/planted_cells.txt")
sites="^($(paste -sd'|' "$out/planted_cells.txt"))/"
echo "planted at $buffer: $(paste -sd' ' "$out/planted_cells.txt")"

# the buffer as routed must pass
run "$routed" routed "^$buffer/"
status=$?
tail -n 2 "$out/routed.log"
if [ $status -ne 0 ]; then
  echo "FAIL routed campaign case: the routed buffer $buffer gave exit $status, not 0"
  exit 1
fi

# the planted copy must fail, naming the buffer's stuck-at 0 latent
run "$out/planted.v" planted "$sites"
status=$?
grep -A3 "^latent faults that exist only" "$out/planted/summary.txt"
tail -n 3 "$out/planted.log"
if [ $status -ne 1 ]; then
  echo "FAIL routed campaign case: the planted netlist gave exit $status, not 1"
  exit 1
fi
if ! python3 -c 'import csv, sys; rows = csv.DictReader(open(sys.argv[1]).readlines()[1:])
sys.exit(not any(r["class"] == "latent" and sys.argv[2] in r["members"].split() for r in rows))' \
    "$out/planted/results.csv" "$buffer/Y:0"; then
  echo "FAIL routed campaign case: $buffer stuck at 0 is not listed as latent"
  exit 1
fi

# a copy whose function differs from the RTL must not run
python3 $here/plant_routed.py --wrong "$routed" "$results" "$out/wrong.v" > /dev/null || exit 2
run "$out/wrong.v" wrong "$sites"
status=$?
tail -n 1 "$out/wrong.log"
if [ $status -ne 2 ]; then
  echo "FAIL routed campaign case: a netlist unlike the RTL gave exit $status, not 2"
  exit 1
fi
echo "PASS routed campaign case: the planted fault at $buffer is found latent, the routed buffer passes, and a netlist unlike the RTL does not run"
