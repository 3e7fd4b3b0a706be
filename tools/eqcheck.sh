#!/usr/bin/env bash
# tools/eqcheck.sh TOP NETLIST STAGES WORK THREADS "LIBS" "RTL" [GOLDEN]
# with GOLDEN, a netlist of the same design stands in for the RTL, and registers pair by name
set -euo pipefail
top=$1
netlist=$2
stages=$3
threads=$5
libs=$6
rtl=$7
golden=${8:-}
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$4"
work=$(realpath "$4")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# reference from the RTL, without the scan outputs that only the layout drives
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$(realpath "$lib")")
done
if [ -n "$golden" ]; then
  python3 "$here/drop_ports.py" "$top" scan_out < "$golden" > "$work/in/ref.v"
  job="$here/eqcheck_netlists.yaml"
else
  gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl > "$work/ref.log" 2>&1
  job="$here/eqcheck.yaml"
fi

# the netlist keeps its scan chains, with scan_en held low and scan_out made an inner net
python3 "$here/drop_ports.py" "$top" scan_out < "$netlist" > "$work/in/netlist.v"
if [ -z "$golden" ]; then
  cp -r "$(realpath "$stages")" "$work/in/stages"
fi

quoted=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$top|g" -e "s|@THREADS@|$threads|" -e "s|@LIBS@|${quoted%, }|" \
  "$job" > "$work/job.yaml"

# only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -i "verdict" eqcheck.log run.log | tail -n 1 || tail -n 5 run.log
exit $status
