#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_all.sh   Recipe of make signoff
# ----------------------------------------------------------------------

# Every check runs even when an earlier one failed, and the script fails
# at the end when any of them failed or could not run. Both speed grades
# judge the same layout: poteau_memc at 1.0625 GHz and poteau_memc_fast
# at 1.2 GHz (SIGNOFF_LEVELS picks fewer). For trials on other results,
# FINAL_NETLIST, FINAL_DB and OWN_OUT replace the inputs and the output
# folder, SIGNOFF_ONLY is passed to the sign-off command as --only, and
# SIGNOFF_OUT holds one folder for each level. The run writes its figures
# to runs/signoff.csv (--record) unless SIGNOFF_RECORD is 0.

set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

read -r -a levels <<<"${SIGNOFF_LEVELS:-poteau_memc poteau_memc_fast}"
views=build/views
results=build/flow/results/asap7/poteau_memc/base
netlist=${FINAL_NETLIST:-$results/6_final.v}
database=${FINAL_DB:-$results/6_final.odb}
out=${OWN_OUT:-build/signoff_own}
summary=$out/summary.txt
mkdir -p "$out"
rm -f "$summary"

step() {
    echo
    echo "==== $* ($(date +%H:%M:%S))"
}

# run NAME COMMAND... keeps the output in NAME.log and sets status
run() {
    local name=$1
    shift
    local start=$SECONDS
    status=0
    "$@" >"$out/$name.log" 2>&1 || status=$?
    echo "$name: exit $status after $((SECONDS - start)) s, log $out/$name.log"
}

# record NAME FIGURE: a check passes on exit 0 with its figure found
failures=0
record() {
    local name=$1 figure=$2 verdict=PASS
    if [ "$status" -ne 0 ] || [ -z "$figure" ]; then
        verdict=FAIL
        failures=$((failures + 1))
        if [ -z "$figure" ]; then
            figure=$(grep -v -e ': FAIL$' -e '^$' "$out/$name.log" 2>/dev/null | tail -n 1)
        fi
        figure="${figure:-no output} (exit $status)"
    fi
    printf '%-26s %-4s  %s\n' "$name" "$verdict" "$figure" | tee -a "$summary"
}

# ======================================================================
# Sign-off
# ======================================================================

# Two whole sign-offs beside each other need more memory than the
# machine has, so the levels run one after the other, the first beside
# the own checks. Exit 0 is SIGNOFF PASS, OPEN (every miss pending) or
# PARTIAL.
signoff_level() {
    local name=$1
    local args=()
    [ -z "${SIGNOFF_ONLY:-}" ] || args+=(--only "$SIGNOFF_ONLY")
    [ -z "${SIGNOFF_OUT:-}" ] || args+=(--out "$SIGNOFF_OUT/$name")
    [ "${SIGNOFF_RECORD:-1}" = 0 ] || args+=(--record)
    signoff run "signoff/$name.toml" "${args[@]}" >"$out/signoff_$name.log" 2>&1
}

step "sign-off of ${levels[0]}, beside the own checks"
signoff_level "${levels[0]}" &
signoff_pid=$!
signoff_out=${SIGNOFF_OUT:-build/signoff}/${levels[0]}

# ======================================================================
# Scan and reset
# ======================================================================

step "scan shift on $netlist"
run scan_shift env SCAN_SIM_WORK="$out/scan_shift" scripts/scan_shift_sim.sh "$netlist" "$database"
figure=""
if grep -q '^scan_shift_tb: 17 chains, .* no mismatch' "$out/scan_shift.log"; then
    figure=$(awk '{ flops += $2 } END { printf "%d chains, %d flops, no mismatch", NR, flops }' \
        "$out/scan_shift/chains.txt")
fi
record scan_shift "$figure"

# The same simulation must fail on a cut chain and on two crossed ones.
step "scan shift self-test"
run scan_shift_selftest env SCAN_SIM_WORK="$out/scan_shift" \
    scripts/scan_shift_sim.sh --selftest "$netlist" "$database"
figure=""
if grep -q 'self-test PASS' "$out/scan_shift_selftest.log"; then
    figure=$(grep -c 'as it must$' "$out/scan_shift_selftest.log")
    figure="$figure broken copies fail (cut chain 5, swapped chains 3 and 12)"
fi
record scan_shift_selftest "$figure"

step "four-state reset simulation"
run xcheck env XCHECK_WORK="$out/xcheck" scripts/xcheck_sim.sh
record xcheck "$(sed -n 's/^xcheck_tb: \(no unknown control output.*\)/\1/p' "$out/xcheck.log")"

# ======================================================================
# Utilisation
# ======================================================================

step "utilisation of $database"
run utilisation scripts/report_utilisation.sh "$database"
figure=$(awk '$1 == "utilisation" && $3 == "%" { use = $2 }
              $1 == "SLVT" && $2 == "share" { slvt = $3 }
              END { if (use != "" && slvt != "") printf "utilisation %s %%, SLVT share %s %% (limit 32 %%)", use, slvt }' \
    "$out/utilisation.log")
record utilisation "$figure"

# ======================================================================
# Parasitics and clock skew
# ======================================================================

# A SPEF is taken only when it is newer than the database: first the
# views stage's for the corner, then the sign-off run's, and otherwise
# the routed database is extracted here.
step "parasitics"
declare -A spef_of=([slow]="" [fast]="")
declare -A views_tag=([slow]=ss [fast]=ff)
declare -A signoff_corner=([slow]=SS [fast]=FF)
extracted=$out/poteau_memc.spef
for corner in slow fast; do
    for candidate in "$views/poteau_memc_${views_tag[$corner]}.spef" \
                     "$signoff_out/parasitics/${signoff_corner[$corner]}.spef"; do
        if [ -z "${spef_of[$corner]}" ] && [ -s "$candidate" ] && [ "$candidate" -nt "$database" ]; then
            spef_of[$corner]=$candidate
        fi
    done
done

status=0
if [ -z "${spef_of[slow]}" ] || [ -z "${spef_of[fast]}" ]; then
    rm -f "$extracted"
    run extraction env EXTRACT_DB="$database" EXTRACT_SPEF="$extracted" \
        openroad -exit -no_splash -threads 2 scripts/extract_spef.tcl
    if [ "$status" -eq 0 ] && [ -s "$extracted" ] && grep -q '^\*D_NET' "$extracted"; then
        [ -n "${spef_of[slow]}" ] || spef_of[slow]=$extracted
        [ -n "${spef_of[fast]}" ] || spef_of[fast]=$extracted
    else
        [ "$status" -ne 0 ] || status=1
        cp "$out/extraction.log" "$out/parasitics.log"
    fi
fi
figure=""
if [ -n "${spef_of[slow]}" ] && [ -n "${spef_of[fast]}" ]; then
    figure="slow ${spef_of[slow]}, fast ${spef_of[fast]}"
fi
record parasitics "$figure"

for corner in slow fast; do
    step "clock skew at the $corner corner"
    if [ -z "${spef_of[$corner]}" ]; then
        echo "skew: no SPEF for the $corner corner" >"$out/skew_$corner.log"
        status=1
        record skew_$corner ""
        continue
    fi
    run skew_$corner env SKEW_DB="$database" SKEW_CORNER=$corner SKEW_SPEF="${spef_of[$corner]}" \
        REPORTS_DIR="$out" FLOW_DIR="$results" FLOW_SDC=constraints/func_fast.sdc NUM_CORES=2 \
        openroad -exit -no_splash -threads 2 scripts/clock_skew_routed.tcl
    figure=$(awk '$1 == "core_clk" && $2 == "flops" { flops = sprintf("core_clk flops: mean %s ps, skew %s ps", $5, $7) }
                  $1 == "mean" && $2 == "SRAM" && $3 == "offset" { offset = $4 }
                  /^parasitics .*none on a clock$/ { annotated = 1 }
                  END { if (flops != "" && offset != "" && annotated) printf "%s; SRAM offset %s ps", flops, offset }' \
        "$out/skew_$corner.log")
    record skew_$corner "$figure"
done

# ======================================================================
# Verdict
# ======================================================================

# verdict NAME: read one level's sign-off log
verdict() {
    local name=$1
    cat "$out/signoff_$name.log"
    local line
    line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out/signoff_$name.log" | tail -n 1 \
        | sed -E 's/^(SIGNOFF [A-Z]+) [^:]*: /\1, /; s/; not run: .*//')
    if [ "$status" -eq 0 ] && ! [[ $line =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]; then
        status=1
    fi
    record "signoff_$name" "$line"
}

step "sign-off verdict of ${levels[0]}"
status=0
wait "$signoff_pid" || status=$?
verdict "${levels[0]}"

for name in "${levels[@]:1}"; do
    step "sign-off of $name"
    status=0
    signoff_level "$name" || status=$?
    verdict "$name"
done

step "summary ($summary)"
cat "$summary"
if [ "$failures" -ne 0 ]; then
    echo "signoff_all: $failures of $(wc -l <"$summary") checks failed" >&2
    exit 1
fi
echo "signoff_all: every check passed"
