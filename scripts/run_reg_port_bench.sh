#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_reg_port_bench.sh   Register-port reset sweeps, both grades and lanes
# ----------------------------------------------------------------------
#
# REGS_RTL=path, or a path as the first argument, builds the bench with
# that file in place of rtl/memc_regs.v, to sweep an earlier register file.
# REG_PORT_WORK sets the build folder (build/reg_port by default).

set -euo pipefail

fail_setup() {
    echo "run_reg_port_bench: $1" >&2
    echo "REG_PORT_BENCH FAIL"
    exit 1
}

regs=${1:-${REGS_RTL:-}}
if [ -n "$regs" ]; then
    [ -f "$regs" ] || fail_setup "no register file $regs"
    regs=$(realpath "$regs")
fi

cd "$(dirname "$0")/.."
regs=${regs:-$PWD/rtl/memc_regs.v}
root=${REG_PORT_WORK:-build/reg_port}
out="$root/regs_$(sha1sum <"$regs" | cut -c1-12)"
rm -rf "$out"
mkdir -p "$out"
echo "register file $regs, build in $out"

# sources
python3 - "$regs" >"$out/sources.txt" <<'PY' || fail_setup "rtl/memc_regs.v is not in design.json"
import json, sys
design = json.load(open("design.json"))
if design["files"].count("rtl/memc_regs.v") != 1:
    sys.exit(1)
for name in design["files"]:
    print(sys.argv[1] if name == "rtl/memc_regs.v" else name)
for name in ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v",
             "tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v",
             "bench/reg_port_tb.sv"]:
    print(name)
PY
mapfile -t sources <"$out/sources.txt"
for name in "${sources[@]}"; do
    [ -f "$name" ] || fail_setup "no source $name"
done

# core_clk periods of the two grades
mapfile -t periods < <(python3 - <<'PY'
import json
for name in ("design.json", "design_fast.json"):
    clocks = json.load(open(name))["clocks"]
    print([clock["period_ns"] for clock in clocks if clock["port"] == "core_clk"][0])
PY
)
[ ${#periods[@]} -eq 2 ] || fail_setup "no core_clk period in design.json or design_fast.json"

# the bench prints the period in ps to two places
run_label() {
    awk -v period="$1" -v lanes="$2" 'BEGIN { printf "period=%.2f lanes=%d", period * 1000, lanes }'
}

lanes_list=(4 8)
tests=(core_reset_write cfg_reset_read)
failed=()

# builds
for lanes in "${lanes_list[@]}"; do
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            -GREFINE_LANES="$lanes" --top-module reg_port_tb \
            -Mdir "$out/lanes$lanes" "${sources[@]}" >"$out/build_lanes$lanes.log" 2>&1 \
            || [ ! -x "$out/lanes$lanes/Vreg_port_tb" ]; then
        tail -20 "$out/build_lanes$lanes.log" >&2
        for test in "${tests[@]}"; do
            for period in "${periods[@]}"; do
                echo "FAIL  $test $(run_label "$period" "$lanes") (build)"
                failed+=("$test $(run_label "$period" "$lanes") (build)")
            done
        done
    fi
done

# runs
for lanes in "${lanes_list[@]}"; do
    [ -x "$out/lanes$lanes/Vreg_port_tb" ] || continue
    for test in "${tests[@]}"; do
        for period in "${periods[@]}"; do
            label=$(run_label "$period" "$lanes")
            log="$out/${test}_${period}_lanes$lanes.log"
            status=0
            timeout 600 "$out/lanes$lanes/Vreg_port_tb" +test="$test" +period_ns="$period" >"$log" 2>&1 || status=$?
            summary=$(grep "^$test $label points=" "$log" | tail -n 1 || true)
            # Verilator's own summary lines start with "- " and follow the bench's
            verdict=$(grep -v '^- ' "$log" | tail -n 1 || true)
            if [ $status -eq 124 ]; then
                reason="time-out"
            elif [ $status -ne 0 ]; then
                reason="exit status $status"
            elif [ -z "$summary" ]; then
                reason="no summary line"
            elif [ "$verdict" != "reg_port_tb PASS" ] || grep -q '%Error\|reg_port_tb FAIL' "$log"; then
                reason="verdict: ${verdict:-none}"
            else
                reason=""
            fi
            if [ -z "$reason" ]; then
                echo "pass  $summary"
            else
                echo "FAIL  ${summary:-$test $label} ($reason)"
                failed+=("$test $label ($reason)")
            fi
        done
    done
done

if [ ${#failed[@]} -ne 0 ]; then
    echo "failing combinations:"
    printf '  %s\n' "${failed[@]}"
    echo "REG_PORT_BENCH FAIL"
    exit 1
fi
echo "REG_PORT_BENCH PASS"
