#!/usr/bin/env bash
# usage: tests/cases/comparator_campaign/run_case.sh NETLIST DESIGN OUT_DIR
set -uo pipefail
netlist=$1
design=$2
out=$3
here=tests/cases/comparator_campaign
mkdir -p "$out"

# planted netlist and its three cells
if ! python3 $here/plant_latent.py "$netlist" "$out/planted.v" > "$out/planted_cells.txt"; then
  echo "FAIL comparator campaign case: the latent fault could not be planted"
  exit 2
fi
gate=$(head -n 1 "$out/planted_cells.txt")
sites=$(python3 -c 'import re, sys; print("^(" + "|".join(re.escape(l.strip()) for l in sys.stdin if l.strip()) + ")/")' < "$out/planted_cells.txt")
echo "planted at $gate: $(paste -sd' ' "$out/planted_cells.txt")"

# the gate as synthesized must pass
scripts/comparator_campaign.py --netlist "$netlist" --design "$design" --out "$out/synthesized" \
  --sites "^$(python3 -c 'import re, sys; print(re.escape(sys.argv[1]))' "$gate")/" > "$out/synthesized.log" 2>&1
status=$?
tail -n 4 "$out/synthesized.log"
if [ $status -ne 0 ]; then
  echo "FAIL comparator campaign case: the synthesized gate $gate gave exit $status, not 0"
  exit 1
fi

# the planted copy must fail, naming the gate's stuck at 0 as latent
scripts/comparator_campaign.py --netlist "$out/planted.v" --design "$design" --out "$out/planted" \
  --traces "$out/synthesized/traces" --sites "$sites" > "$out/planted.log" 2>&1
status=$?
cat "$out/planted.log"
if [ $status -ne 1 ]; then
  echo "FAIL comparator campaign case: the planted netlist gave exit $status, not 1"
  exit 1
fi
if ! grep -q "^$gate/[A-Z0-9]*,0,.*,latent," "$out/planted/results.csv"; then
  echo "FAIL comparator campaign case: $gate stuck at 0 is not listed as latent"
  exit 1
fi

# a copy whose function differs from the RTL must not run
python3 $here/plant_latent.py --wrong "$netlist" "$out/wrong.v" > /dev/null || exit 2
scripts/comparator_campaign.py --netlist "$out/wrong.v" --design "$design" --out "$out/wrong" \
  --traces "$out/synthesized/traces" --sites "$sites" > "$out/wrong.log" 2>&1
status=$?
tail -n 1 "$out/wrong.log"
if [ $status -ne 2 ]; then
  echo "FAIL comparator campaign case: a netlist unlike the RTL gave exit $status, not 2"
  exit 1
fi
echo "PASS comparator campaign case: the planted fault at $gate is found latent, and a netlist unlike the RTL does not run"
