#!/usr/bin/env bash
# [DESIGN=design.json] tools/bench.sh OUT: every run of the design description's bench in poppy, as signoff runs it in Verilator
set -uo pipefail
out=$1
mkdir -p "$out"

# sources: RTL, the macros' own models, the kit's clock gate, then the bench
read -r top timescale period < <(python3 - <<'EOF'
import json, os
design = json.load(open(os.environ.get("DESIGN", "design.json")))
print(design["bench"]["top"], design["bench"].get("timescale", "1ns/1ps"), design["clocks"][0]["period_ns"])
EOF
)
python3 - > "$out/files.f" <<'EOF'
import json, os, tomllib
design = json.load(open(os.environ.get("DESIGN", "design.json")))
config = tomllib.load(open("signoff/dfe.toml", "rb"))
for path in design.get("inc", []) + design["bench"].get("inc", []):
    print(f"+incdir+{path}")
for path in design["files"]:
    print(path)
for macro in config.get("macro", []):
    for path in macro.get("model", []):
        print(path)
for path in design["bench"]["files"]:
    print(path)
EOF
mapfile -t runs < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN", "design.json")))["bench"]["plusargs"]))')
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/${name//\//_}.log
  poppy sim -f "$out/files.f" -v "$cells" --top "$top" --timescale "$timescale" --cache "$out/cache" \
    $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "bench $name: pass"
  else
    failed=$((failed + 1))
    echo "bench $name: FAIL (exit $status, see $log)"
  fi
done

echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
