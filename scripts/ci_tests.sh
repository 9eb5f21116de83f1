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

# FLOW THROUGH PLACEMENT, IN THE BACKGROUND
# The flow and the function checks take about the same time, so they run side by side.
flow_start=$SECONDS
env PLACE_TIMING=0 PLACE_REPAIR=0 make place THREADS=8 >build/ci/flow-run.log 2>&1 &
flow_pid=$!

wait_flow() {
    local status=0
    wait "$flow_pid" || status=$?
    cat build/ci/flow-run.log
    echo "flow took $((SECONDS - flow_start)) s"
    return "$status"
}

# MODELS AND UNITS
step model python3 model/test_model.py
step def-splice python3 tests/def_splice/test_def_splice.py
step units make units
step latency make latency
step xcheck make xcheck

# FUNCTION
step signoff-function signoff run signoff/kadina.toml --only lock,design,bench,coverage,mutants

# PLACED DESIGN
step flow wait_flow
step early make early
step floorplan make check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
