#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_bench_assert.sh   Top-level bench with the RTL's assertions on
# ----------------------------------------------------------------------
#
# The sign-off bench builds Verilator without --assert, so the design's
# immediate assertions (write-buffer occupancy, reads per slot, the block
# capture before the swap, the registered slot decodes) are checked here.
# Every run of design.json must print BENCH PASS as its last line, at the
# core_clk period of each speed grade (design.json and design_fast.json).

set -euo pipefail

cd "$(dirname "$0")/.."

out=${1:-build/bench_assert}
rm -rf "$out"
mkdir -p "$out"

mapfile -t sources < <(python3 - <<'PY'
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
for name in ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v",
             "tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v"]:
    print(name)
PY
)
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
mapfile -t periods < <(python3 - <<'PY'
import json
for name in ("design.json", "design_fast.json"):
    clocks = json.load(open(name))["clocks"]
    print([clock["period_ns"] for clock in clocks if clock["port"] == "core_clk"][0])
PY
)

if [ ${#runs[@]} -eq 0 ]; then
    echo "run_bench_assert: no runs in design.json" >&2
    exit 1
fi

# The bench's initial block becomes one coroutine of about 70,000 lines
# of C++, which takes three minutes at Verilator's default -Os and half a
# minute unoptimised. The twelve runs take 26 s unoptimised against 4 s.
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module poteau_memc_tb -Mdir "$out/obj" "${sources[@]}" >"$out/build.log" 2>&1 || {
    tail -20 "$out/build.log" >&2
    echo "run_bench_assert: FAIL (build)" >&2
    exit 1
}

if [ ${#periods[@]} -ne 2 ]; then
    echo "run_bench_assert: no core_clk period in design.json or design_fast.json" >&2
    exit 1
fi

failed=0
for period in "${periods[@]}"; do
    for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs $period" | tr -c 'a-z0-9_\n' '_')
        log="$out/run_$name.log"
        # shellcheck disable=SC2086
        if ! timeout 300 "$out/obj/Vpoteau_memc_tb" $plusargs +period_ns=$period >"$log" 2>&1; then
            echo "FAIL  $plusargs +period_ns=$period (exit status)"
            failed=1
        # Verilator's own summary lines start with "- " and follow the bench's
        elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
            echo "FAIL  $plusargs +period_ns=$period"
            failed=1
        else
            echo "pass  $plusargs +period_ns=$period"
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "run_bench_assert: FAIL" >&2
    exit 1
fi
echo "run_bench_assert: PASS"
