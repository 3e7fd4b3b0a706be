#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../build/model}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-2}
models=${*:-"dfe_messages dfe_pipeline"}

# checker install
if ! command -v rumur >/dev/null 2>&1; then
    apt-get update || exit 1
    apt-get install -y rumur || exit 1
fi

mkdir -p "$out" || exit 1
status=0

for name in $models; do
    log=$out/$name.log
    rm -f "$out/$name.c" "$out/$name" "$log"

    # stuck rather than stuttering detection, because a finished model ends in a self-loop
    if ! rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$here/$name.m" >"$log" 2>&1; then
        echo "$name: FAIL (rumur could not generate C, see $log)"
        status=1
        continue
    fi

    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
        echo "$name: FAIL (C build failed, see $log)"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" >>"$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' "$log" | tail -n 1)

    # a run passes only on exit 0 with the checker's own closing line
    if [ "$code" -eq 124 ]; then
        echo "$name: FAIL (no result within ${limit} s)"
        status=1
    elif [ "$code" -ne 0 ] || ! grep -q "No error found" "$log"; then
        echo "$name: FAIL (exit $code, see $log)"
        sed -n '/error trace for/,/fired/p' "$log" | sed -n 's/^[[:space:]]\{1,\}//p' | head -n 1
        status=1
    else
        echo "$name: pass, ${states:-?} states, ${seconds} s"
    fi
done

exit $status
