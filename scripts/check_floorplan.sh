#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_floorplan.sh   Floorplan and scan check of a placed database
# ----------------------------------------------------------------------
#
# Usage: scripts/check_floorplan.sh PLACED.odb [SETTING_FILE ...]
# The setting files default to the flow's own, flow/config.mk and
# flow/*.tcl. The check passes only on its own closing PASS line.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 1 ]; then
    echo "usage: $0 PLACED.odb [SETTING_FILE ...]" >&2
    exit 2
fi
database=$1
shift
if [ $# -gt 0 ]; then
    settings="$*"
else
    settings="$root/flow/config.mk $(ls "$root"/flow/*.tcl 2>/dev/null | tr '\n' ' ')"
fi

log=$(mktemp)
trap 'rm -f "$log"' EXIT

status=0
FLOORPLAN_DB=$database FLOW_SETTINGS=$settings \
    timeout 600 openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" >"$log" 2>&1 || status=$?
grep -v '^\[INFO\|^OpenROAD\|^Features\|license\|^$' "$log" || true

if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "floorplan check: PASS" ]; then
    echo "check_floorplan: FAIL on $database (exit $status)" >&2
    exit 1
fi
