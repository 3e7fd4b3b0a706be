#!/usr/bin/env bash
# usage: tests/cases/comparator_campaign/run_window_case.sh NETLIST DESIGN OUT_DIR
set -uo pipefail
netlist=$1
design=$2
out=$3
here=tests/cases/comparator_campaign
mkdir -p "$out"

# the whole campaign as synthesized, for the traces and the faults no run catches
scripts/comparator_campaign.py --netlist "$netlist" --design "$design" --out "$out/synthesized" \
  > "$out/synthesized.log" 2>&1
status=$?
grep "window held open" "$out/synthesized.log"
if [ $status -eq 2 ]; then
  echo "FAIL window case: the campaign did not run on the synthesized netlist"
  exit 2
fi

# planted netlist: a buffer and a binate xor in front of two compare-mask inputs
if ! python3 $here/plant_window.py "$netlist" "$out/synthesized/results.csv" "$out/planted.v" \
    > "$out/planted_cells.txt"; then
  echo "FAIL window case: the windows could not be planted"
  exit 2
fi
read -r buffer buffer_open < <(sed -n 1p "$out/planted_cells.txt")
read -r binate binate_open < <(sed -n 2p "$out/planted_cells.txt")
read -r held held_open < <(sed -n 3p "$out/planted_cells.txt")
echo "planted: $buffer behind $held, xor behind $binate, both safe at their open value as synthesized"

# planted, the buffer's closing value and the binate site's open value must be refused
scripts/comparator_campaign.py --netlist "$out/planted.v" --design "$design" --out "$out/planted" \
  --traces "$out/synthesized/traces" --sites "^(planted_window_buffer|$binate)/" > "$out/planted.log" 2>&1
status=$?
cat "$out/planted.log"
if [ $status -ne 1 ]; then
  echo "FAIL window case: the planted netlist gave exit $status, not 1"
  exit 1
fi
closing=$((1 - buffer_open))
if grep -q "^$buffer/Y,$closing,.*,safe," "$out/planted/results.csv"; then
  echo "FAIL window case: $buffer stuck at $closing, which closes the window, is safe"
  exit 1
fi
if ! grep -q "^$buffer/Y,$buffer_open,.*,safe," "$out/planted/results.csv"; then
  echo "FAIL window case: $buffer stuck at $buffer_open is not proved held open"
  exit 1
fi
if ! grep -q "^$binate/Y,$binate_open,.*,latent," "$out/planted/results.csv"; then
  echo "FAIL window case: $binate stuck at $binate_open is not latent behind a binate xor"
  exit 1
fi
echo "PASS window case: the binate site is refused and latent, the buffer is proved held open at $buffer_open only"
