#!/usr/bin/env bash
# usage: scripts/check_fourstate.sh [rtl directory]
set -euo pipefail

cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
work_dir=${FOURSTATE_DIR:-build/checks/fourstate}
time_limit=${FOURSTATE_TIMEOUT:-300}

fail() {
    echo "check_fourstate: FAIL $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# design files in the order of the design file, taken from the chosen directory
design_json=${FOURSTATE_DESIGN:-design.json}
design_files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[2]))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl_dir" "$design_json") || fail "$design_json unreadable"
mapfile -t sources <<< "$design_files"
sources+=(tb/macros/*.sv tests/cases/clock_gates.sv tests/cases/fourstate_tb.sv)
[ "${#sources[@]}" -gt 4 ] || fail "no design files in $design_json"
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "$source missing"
done

rm -rf "$work_dir"
mkdir -p "$work_dir"

# compile
# Icarus widens the sensitivity of an always_comb with constant selects and says "sorry", which changes nothing
# in the result. Every other "sorry" marks a construct that it does not simulate as written.
if ! iverilog -g2012 -o "$work_dir/fourstate.vvp" -s fourstate_tb "${sources[@]}" > "$work_dir/compile.log" 2>&1; then
    tail -20 "$work_dir/compile.log"
    fail "iverilog stopped, log $work_dir/compile.log"
fi
if grep -i "sorry" "$work_dir/compile.log" | grep -v "constant selects in always_\* processes" | head -5 | grep .; then
    fail "iverilog cannot simulate a construct, log $work_dir/compile.log"
fi

# simulate
start=$(date +%s)
status=0
timeout "$time_limit" vvp -n "$work_dir/fourstate.vvp" > "$work_dir/sim.log" 2>&1 || status=$?
grep -v '^FOURSTATE FAIL' "$work_dir/sim.log" | grep -E 'unknown samples|error|Error' || true
grep -m 20 '^FOURSTATE FAIL' "$work_dir/sim.log" || true
[ "$status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$status" -eq 0 ] || fail "vvp exit $status, log $work_dir/sim.log"
if grep -q -e '^FOURSTATE FAIL' -e 'ERROR' -e 'Error' "$work_dir/sim.log"; then
    fail "unknown control output or failed access after reset, log $work_dir/sim.log"
fi
result=$(grep -E '^FOURSTATE PASS [1-9][0-9]* samples$' "$work_dir/sim.log" || true)
[ -n "$result" ] || fail "no pass line, log $work_dir/sim.log"
echo "check_fourstate: PASS, ${result#FOURSTATE PASS } in $(( $(date +%s) - start )) s"
