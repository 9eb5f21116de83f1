#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
out=${XCHECK_OUT:-$root/build/checks/xcheck}
mkdir -p "$out"

files=$(cd "$source_root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
    echo "XCHECK FAIL cannot read $source_root/design.json"
    exit 1
}
rtl=""
for file in $files; do
    rtl="$rtl $source_root/$file"
done

iverilog -g2012 -o "$out/sim.vvp" -s xcheck_tb \
    $rtl "$root"/tb/models/*.v "$root/tests/xcheck/xcheck_tb.sv" >"$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "XCHECK FAIL build"
    exit 1
}

rm -f "$out/reset.vcd"
vvp -n "$out/sim.vvp" +vcd="$out/reset.vcd" | tee "$out/run.log"

# Reset is held from 7.1 ns to 27.1 ns.
python3 "$root/tests/xcheck/gated_clocks.py" "$out/reset.vcd" --from-ns 7.2 --to-ns 27.1 | tee -a "$out/run.log"

if ! grep -q '^XCHECK PASS' "$out/run.log" || grep -q '^XCHECK FAIL' "$out/run.log"; then
    grep -q '^XCHECK FAIL' "$out/run.log" || echo "XCHECK FAIL no result"
    exit 1
fi
