#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xcheck_sim.sh   Four-state reset simulation of the RTL in Icarus
# ----------------------------------------------------------------------
#
# Usage: scripts/xcheck_sim.sh [FILE.v ...]
# A file given replaces the RTL file of the same name in design.json,
# which is how a broken copy is checked. XCHECK_WORK replaces the work
# folder.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR=/tmp

fail() {
    echo "xcheck_sim: $*" >&2
    echo "xcheck_sim: FAIL"
    exit 1
}
trap 'echo "xcheck_sim: FAIL"' ERR

# ======================================================================
# Sources
# ======================================================================

mapfile -t design_files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/design.json")
[ ${#design_files[@]} -gt 0 ] || fail "no RTL files in design.json"

declare -A replacement=()
for file in "$@"; do
    [ -s "$file" ] || fail "missing $file"
    replacement[$(basename "$file")]=$(realpath "$file")
done

sources=()
used=0
for name in "${design_files[@]}"; do
    if [ -n "${replacement[$(basename "$name")]:-}" ]; then
        sources+=("${replacement[$(basename "$name")]}")
        echo "xcheck_sim: $name replaced by ${replacement[$(basename "$name")]}"
        used=$((used + 1))
    else
        [ -s "$root/$name" ] || fail "missing $name"
        sources+=("$root/$name")
    fi
done
[ "$used" -eq $# ] || fail "a given file matches no RTL file of design.json"

models=("$root"/tb/models/ICGx1_ASAP7_75t_R.v "$root"/tb/models/fakeram*.v)
[ ${#models[@]} -eq 4 ] || fail "expected the clock-gate model and three SRAM models in tb/models"

# ======================================================================
# Build and run
# ======================================================================

work=$(realpath -m "${XCHECK_WORK:-$root/build/scan_sim/xcheck}")
[ $# -eq 0 ] || work=$work/$(basename "$1" .v)
mkdir -p "$work"
start=$(date +%s)

iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions -Wno-sensitivity-entire-array \
    -s xcheck_tb -o "$work/xcheck.vvp" "${sources[@]}" "${models[@]}" "$root/tb/xcheck_tb.v" \
    >"$work/build.log" 2>&1 || { tail -n 20 "$work/build.log" >&2; fail "Icarus build failed"; }

status=0
timeout 120 vvp -n "$work/xcheck.vvp" +seed="${XCHECK_SEED:-1}" >"$work/run.log" 2>&1 || status=$?
grep '^xcheck_tb' "$work/run.log" || true
echo "xcheck_sim: build and run $(( $(date +%s) - start )) s"

# Anything printed but the bench's own lines and the finish note is an
# error of the simulator or an assertion of the RTL.
others=$(grep -v -e '^xcheck_tb: ' -e '\$finish called at' -e '^VCD info' "$work/run.log" || true)
if [ -n "$others" ]; then
    echo "$others" | head -n 10 >&2
    fail "unexpected simulator output"
fi
if [ "$status" -ne 0 ] || [ "$(grep '^xcheck_tb' "$work/run.log" | tail -n 1)" != "xcheck_tb: PASS" ]; then
    fail "unknown control output or simulation error (exit $status)"
fi
trap - ERR
echo "xcheck_sim: PASS"
