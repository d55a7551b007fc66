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

timed() {
    local start=$SECONDS status=0
    "$@" || status=$?
    echo "ci: exit $status after $((SECONDS - start)) s"
    return $status
}

# ======================================================================
# Jobs
# ======================================================================

declare -A job_pid=() job_title=()
failed=()

stop_jobs() {
    local pid
    for pid in "${job_pid[@]}"; do
        kill -- "-$pid" 2>/dev/null || true
    done
}
trap stop_jobs EXIT
trap 'exit 143' TERM
trap 'exit 130' INT

# start NAME TITLE COMMAND...: run COMMAND beside the rest, log in build/ci/NAME.log
#
# Each job gets its own process group (set -m), so that an early exit
# stops the tools that it started as well. The flow stays in the
# script's group and gets the runner's signals.
start() {
    local name=$1 title=$2
    shift 2
    echo "started: $title ($(date +%H:%M:%S))"
    set -m
    timed "$@" >"$out/$name.log" 2>&1 &
    set +m
    job_pid[$name]=$!
    job_title[$name]=$title
}

# verdict NAME: wait for the job, print its log and note a failure
verdict() {
    local name=$1 status=0
    wait "${job_pid[$name]}" || status=$?
    unset "job_pid[$name]"
    step "${job_title[$name]}"
    cat "$out/$name.log"
    if [ "$status" -ne 0 ]; then
        echo "ci: ${job_title[$name]} failed (exit $status)" >&2
        failed+=("$name")
    fi
}

# ======================================================================
# Function, beside the flow
# ======================================================================

# These read only the RTL, the bench and the model, and the longest of
# them, the sign-off run, ends well before the flow.
step "function checks, beside the flow"
start signoff_function "sign-off at 1.0625 GHz: lock, design, bench, coverage, mutants" \
    signoff run signoff/poteau_memc.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out $out/signoff_function
start signoff_function_fast "sign-off at 1.2 GHz: lock, design, bench" \
    signoff run signoff/poteau_memc_fast.toml --only lock,design,bench -j 2 \
    --out $out/signoff_function_fast
start model "reference model" python3 model/check_model.py

# The sign-off bench runs without the RTL's assertions, so the same runs
# are repeated here with them on, at both periods.
start bench_assert "bench with assertions" scripts/run_bench_assert.sh $out/bench_assert

# Four-state simulation: no control output unknown after reset
start xcheck "four-state reset simulation" env XCHECK_WORK=$out/xcheck scripts/xcheck_sim.sh

# Resets swept across register accesses, both grades and lane counts
start reg_port "register-port reset sweeps" env REG_PORT_WORK=$out/reg_port scripts/run_reg_port_bench.sh

# ======================================================================
# Flow through global placement
# ======================================================================

# The flow's own stages stop on a macro that breaks the floorplan's
# channels and on scan flops left unswapped. The checks below read the
# floorplan, pins, fences and taps of the placed database, so CI places
# without the timing-driven runs (GPL_MODE = quick): 129 s at 2 threads
# on the 2.0 netlist, against 2,957 s for the full stage at 4 threads in
# run r29.
step "flow to global placement (quick placement)"
flow_status=0
GPL_MODE=quick timed make gpl || flow_status=$?

if [ "$flow_status" -ne 0 ] || [ ! -s "$placed" ]; then
    echo "ci: the flow failed or left no placed database at $placed" >&2
    failed+=(flow)
else
    # Unconstrained endpoints, names that match nothing, unbounded
    # crossings and taps, in both modes at every corner. Six cores give
    # each mode and corner its own timing session.
    start signoff_early "sign-off at 1.0625 GHz: early constraints on $placed" \
        signoff run signoff/poteau_memc.toml --early "$placed" -j 6 --out $out/signoff_early

    # Outline, utilisation, macros, supplies, pin edges, scan ports and
    # the flow's routing layers
    start floorplan "floorplan and scan targets" scripts/check_floorplan.sh "$placed"
    start floorplan_selftest "floorplan check self-test" scripts/check_floorplan_selftest.sh "$placed"
    # The place stage's fence check, on faults planted in the placement
    start fences_selftest "fence check self-test" scripts/check_fences_selftest.sh "$placed"

    verdict signoff_early

    # Each level's early run times its own functional SDC; one at a time
    # keeps the timing sessions within the machine.
    start signoff_early_fast "sign-off at 1.2 GHz: early constraints on $placed" \
        signoff run signoff/poteau_memc_fast.toml --early "$placed" -j 6 --out $out/signoff_early_fast
    verdict signoff_early_fast
    verdict floorplan
    verdict floorplan_selftest
    verdict fences_selftest
fi

# ======================================================================
# Verdicts
# ======================================================================

verdict model
verdict bench_assert
verdict xcheck
verdict reg_port
verdict signoff_function
verdict signoff_function_fast
trap - EXIT

if [ ${#failed[@]} -ne 0 ]; then
    step "ci: failed: ${failed[*]}"
    exit 1
fi
step "ci: every step passed"
