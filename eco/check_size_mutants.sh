#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_size_mutants.sh   Size flag faults caught by the size_status run
# ----------------------------------------------------------------------
#
# Usage: eco/check_size_mutants.sh DESIGN_JSON OUT_DIR
# DESIGN_JSON names the sources and cases relative to the repository's
# root (eco/poteau_memc_eco1.json for release 1.1). The bench is built
# with Verilator's assertions on, once on the sources as they are and
# once per fault planted in a copy of memc_regs.v, and each build runs
# +test=size_status. The sources must pass and every fault must make the
# bench fail.

set -euo pipefail

fail() {
    echo "check_size_mutants: $*" >&2
    echo "check_size_mutants: FAIL"
    exit 1
}

[ $# -eq 2 ] || { echo "usage: $0 DESIGN_JSON OUT_DIR" >&2; exit 2; }
source_dir=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "$1")
out=$(realpath -m "$2")
[ -s "$design" ] || fail "missing $design"
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"

# ======================================================================
# Sources
# ======================================================================

mapfile -t sources < <(python3 - "$design" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
for name in ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v",
             "tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v"]:
    print(name)
PY
)
mapfile -t data < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"].get("data", [])]' \
    "$design")
[ ${#sources[@]} -gt 4 ] || fail "no sources in $design"
for name in "${sources[@]}" "${data[@]}"; do
    [ -e "$source_dir/$name" ] || fail "missing $source_dir/$name"
done
regs=""
for name in "${sources[@]}"; do
    [ "$(basename "$name")" != memc_regs.v ] || regs=$name
done
[ -n "$regs" ] || fail "no memc_regs.v in $design"

# ======================================================================
# Faults
# ======================================================================

# name, text of memc_regs.v, replacement
mutants=(
    "none||"
    "bit1_stuck_0|14'd0, size_invalid, frame_pair_active}|14'd0, 1'b0, frame_pair_active}"
    "width_upper_324|(config_width_blocks > 9'd320)|(config_width_blocks > 9'd324)"
    "width_lower_28|(config_width_blocks < 9'd32)|(config_width_blocks < 9'd28)"
    "width_multiple_dropped|(config_width_blocks[1:0] != 2'd0)|1'b0"
    "height_upper_181|(config_height_blocks > 8'd180)|(config_height_blocks > 8'd181)"
    "height_lower_1|(config_height_blocks < 8'd2)|(config_height_blocks < 8'd1)"
    "bit1_from_penalty|14'd0, size_invalid, frame_pair_active}|14'd0, config_penalty[0], frame_pair_active}"
)

# ======================================================================
# Build and run per fault
# ======================================================================

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
survived=0

for entry in "${mutants[@]}"; do
    IFS='|' read -r name old new <<<"$entry"
    work=$out/$name
    mkdir -p "$work"

    # The edit must match exactly once, so a changed RTL text stops the check.
    python3 - "$source_dir/$regs" "$work/memc_regs.v" "$old" "$new" <<'PY' || fail "$name: fault not planted"
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if old:
    count = text.count(old)
    if count != 1:
        sys.exit(f"'{old}' found {count} times in {source}")
    text = text.replace(old, new)
open(target, "w").write(text)
PY

    build_sources=()
    for file in "${sources[@]}"; do
        if [ "$file" = "$regs" ]; then
            build_sources+=("$work/memc_regs.v")
        else
            build_sources+=("$source_dir/$file")
        fi
    done

    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module poteau_memc_tb -Mdir "$work/obj" "${build_sources[@]}" >"$work/build.log" 2>&1 || {
        tail -n 20 "$work/build.log" >&2
        fail "$name: build failed"
    }

    # the bench reads its cases relative to the working folder
    for path in "${data[@]}"; do
        mkdir -p "$work/$(dirname "$path")"
        ln -sfn "$source_dir/$path" "$work/$path"
    done

    status=0
    (cd "$work" && timeout 120 obj/Vpoteau_memc_tb +test=size_status +period_ns=0.941176) >"$work/run.log" 2>&1 || status=$?
    [ "$status" -ne 124 ] || fail "$name: run timed out"

    # Verilator's own summary lines start with "- " and follow the verdict
    verdict=$(grep -v '^- ' "$work/run.log" | tail -n 1)
    first_error=$(grep -m 1 '^ERROR at' "$work/run.log" | sed 's/^ERROR at [0-9.]* ns: //' || true)
    if [ "$name" = none ]; then
        if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '%Error\|Assertion failed' "$work/run.log"; then
            grep -m 5 '^ERROR at\|%Error\|Assertion failed' "$work/run.log" >&2 || true
            fail "sources as given do not pass (exit $status, '$verdict')"
        fi
        printf '%-24s pass\n' "sources"
    elif [ "$verdict" = "BENCH PASS" ]; then
        printf '%-24s SURVIVED\n' "$name"
        survived=$((survived + 1))
    elif [[ "$verdict" == "BENCH FAIL"* ]] && [ -n "$first_error" ]; then
        printf '%-24s caught    %s\n' "$name" "$first_error"
    else
        fail "$name: run ended without a verdict (exit $status, '$verdict')"
    fi
done

elapsed=$(( $(date +%s) - start ))
if [ "$survived" -ne 0 ]; then
    echo "check_size_mutants: FAIL ($survived of $(( ${#mutants[@]} - 1 )) faults survived, $elapsed s)"
    exit 1
fi
echo "check_size_mutants: PASS ($(( ${#mutants[@]} - 1 )) faults caught, sources pass, $elapsed s)"
