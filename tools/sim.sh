#!/usr/bin/env bash
# tools/sim.sh LOG TOP [-c CELLS.v]... FILE... [+PLUSARG]...
set -uo pipefail
log=$1
top=$2
shift 2
mkdir -p "$(dirname "$log")"

# cell models are libraries, so only the cells that the design names are read
args=()
while [ $# -gt 0 ]; do
  if [ "$1" = -c ]; then
    args+=(-v "$2")
    shift 2
  else
    args+=("$1")
    shift
  fi
done

# poppy runs in four states from an all-X start, with the cells' timing off. A netlist
# without delays kept its shift order behind a clock tree in poppy (a routed trial netlist
# with 10,000 clock and hold buffers), so no delays are annotated.
# SIM_START=zeros or random:SEED runs the module SIM_START_MODULE in two states instead,
# from all zeros or from a drawn state, and the rest of the bench in four.
case "${SIM_START:-}" in
  "") ;;
  zeros) args+=(--two-state=0 --two-state-module "${SIM_START_MODULE:-dfe}") ;;
  random:[0-9]*) args+=("--two-state=$SIM_START" --two-state-module "${SIM_START_MODULE:-dfe}") ;;
  *) echo "no start $SIM_START" > "$log"; exit 2 ;;
esac

status=0
timeout "${SIM_TIMEOUT:-600}" poppy sim --top "$top" --timescale "${SIM_TIMESCALE:-1ns/1ps}" -nospecify \
  --threads "${SIM_THREADS:-2}" --cache "$(dirname "$log")/cache" "${args[@]}" > "$log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  echo "simulation stopped after ${SIM_TIMEOUT:-600} s" >> "$log"
fi
exit $status
