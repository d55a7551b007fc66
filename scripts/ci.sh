#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh   Recipe of make ci
# ----------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}

results=build/flow/results/asap7/poteau_memc/base
placed=$results/3_1_gpl.odb
out=build/ci
mkdir -p $out

step() {
    echo
    echo "==== $* ($(date +%H:%M:%S))"
}

# ======================================================================
# Function
# ======================================================================

step "reference model"
python3 model/check_model.py

# The bench, its coverage and its mutants need only the RTL, so they run beside the
# flow. Their verdict is read after it.
step "sign-off: lock, design, bench, coverage, mutants (beside the flow)"
signoff run signoff/poteau_memc.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out $out/signoff_function >$out/signoff_function.log 2>&1 &
function_job=$!
trap 'kill $function_job 2>/dev/null || true' EXIT

# The sign-off bench runs without the RTL's assertions, so the same runs
# are repeated here with them on.
step "bench with assertions"
scripts/run_bench_assert.sh build/ci/bench_assert

# Four-state simulation: no control output unknown after reset
step "four-state reset simulation"
scripts/xcheck_sim.sh

# ======================================================================
# Flow through global placement
# ======================================================================

# The flow's own stages stop on a macro that breaks the floorplan's
# channels and on scan flops left unswapped.
step "flow to global placement"
make gpl

if [ ! -s "$placed" ]; then
    echo "ci: the flow left no placed database at $placed" >&2
    exit 1
fi

# Unconstrained endpoints, names that match nothing, unbounded crossings
# and taps, in both modes at every corner
step "sign-off: early constraints on $placed"
signoff run signoff/poteau_memc.toml --early "$placed" --out $out/signoff_early

# Outline, utilisation, macros, supplies, pin edges, scan ports and the
# flow's routing layers
step "floorplan and scan targets"
scripts/check_floorplan.sh "$placed"

step "floorplan check self-test"
scripts/check_floorplan_selftest.sh "$placed"

# ======================================================================
# Function verdict
# ======================================================================

step "sign-off: lock, design, bench, coverage, mutants"
status=0
wait $function_job || status=$?
trap - EXIT
cat $out/signoff_function.log
if [ "$status" -ne 0 ]; then
    echo "ci: sign-off of the function failed (exit $status)" >&2
    exit 1
fi

step "ci: every step passed"
