#!/bin/bash
set -euo pipefail
name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/$name
list=$root/tests/unit/$name.f
if [ ! -f "$list" ]; then
    echo "missing file list $list"
    exit 1
fi
mkdir -p "$out"
cd "$root"
files=$(grep -v '^#' "$list" | sed '/^$/d')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${name}_tb" -Mdir "$out/obj" -o sim $files >"$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "BUILD FAIL $name"
    exit 1
}
"$out/obj/sim" "$@" | tee "$out/run.log"
if grep -q 'UNIT FAIL\|%Error\|Assertion failed' "$out/run.log" || ! grep -q '^UNIT PASS' "$out/run.log"; then
    echo "UNIT FAIL $name"
    exit 1
fi
