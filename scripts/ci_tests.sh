#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
        tail -40 "$log"
    fi
}

# TOOLS
step tools bash -c 'for tool in verilator yosys openroad signoff python3 make; do command -v $tool || { echo "missing $tool"; exit 1; }; done'

# MODELS AND UNITS
step model python3 model/test_model.py
step units make units
step latency make latency
step xcheck make xcheck

# FUNCTION
step signoff-function signoff run signoff/kadina.toml --only lock,design,bench,coverage,mutants

# FLOW THROUGH PLACEMENT
step flow env PLACE_TIMING=0 PLACE_REPAIR=0 make place THREADS=8
step early make early
step floorplan make check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
