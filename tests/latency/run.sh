#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
out=${LATENCY_OUT:-$root/build/checks/latency}
mkdir -p "$out"

files=$(cd "$source_root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
    echo "LATENCY FAIL cannot read $source_root/design.json"
    exit 1
}
rtl=""
for file in $files; do
    rtl="$rtl $source_root/$file"
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module latency_tb -Mdir "$out/obj" -o sim \
    $rtl "$root"/tb/models/*.v "$root/tests/latency/latency_tb.sv" >"$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "LATENCY FAIL build"
    exit 1
}

"$out/obj/sim" | tee "$out/run.log"
if ! grep -q '^LATENCY PASS' "$out/run.log" || grep -q '%Error\|LATENCY FAIL' "$out/run.log"; then
    grep -q '^LATENCY FAIL' "$out/run.log" || echo "LATENCY FAIL no result"
    exit 1
fi
