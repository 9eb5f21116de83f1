#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SCAN_OUT:-$root/build/checks/scan}
netlist=${1:-}
report=${2:-}

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

# A failing step passes on its own SCAN FAIL line, or else it is named in a new one.
step() {
    local name=$1 limit=$2 log=$3
    shift 3
    timeout "$limit" "$@" >"$log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        tail -20 "$log" | grep -v '^SCAN FAIL'
        grep -m1 '^SCAN FAIL' "$log" && exit 1
        [ $status -eq 124 ] && fail "$name timed out after $limit s"
        fail "$name exited with status $status"
    fi
}

# INPUTS
[ -n "$netlist" ] || fail "usage: tests/scan/run.sh NETLIST [CHAIN_REPORT]"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$report" ] || [ -f "$report" ] || fail "no chain report $report"
for tool in python3 iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -n "${FLOW_HOME:-}" ] && [ -d "$kit" ] || fail "no cell models under \$FLOW_HOME ($kit)"

mkdir -p "$out"
rm -f "$out"/{cells.v,dut.vh,chains.txt,patterns.txt,samples.txt,sim.vvp}
start=$SECONDS

# TRACE
report_option=()
[ -n "$report" ] && report_option=(--report "$report")
step trace 600 "$out/trace.log" python3 "$root/tests/scan/scan_chains.py" prepare "$netlist" \
    "${report_option[@]}" --out "$out" --models "$root/tb/models" --kit "$kit"
cat "$out/trace.log"
traced=$SECONDS

# BUILD
step build 900 "$out/build.log" iverilog -g2012 -o "$out/sim.vvp" -s scan_tb -I "$out" \
    "$out/cells.v" "$netlist" "$root"/tb/models/*.v "$root/tests/scan/scan_tb.v"
built=$SECONDS

# SHIFT
step simulation 2400 "$out/run.log" vvp -n "$out/sim.vvp" +patterns="$out/patterns.txt" +samples="$out/samples.txt"
grep -m1 '^SCAN FAIL' "$out/run.log" && exit 1
grep -q '^shifted [0-9]* cycles' "$out/run.log" || fail "simulation ended early, see $out/run.log"
shifted=$SECONDS

# COMPARE
step compare 300 "$out/check.log" python3 "$root/tests/scan/scan_chains.py" check --out "$out"
head -n -1 "$out/check.log"
echo "time: trace $((traced - start)) s, build $((built - traced)) s, shift $((shifted - built)) s"
tail -1 "$out/check.log"
grep -q '^SCAN PASS' "$out/check.log" || fail "no result line"
