#!/usr/bin/env bash
# ----------------------------------------------------------------------
# report_utilisation.sh   Utilisation and SLVT share of a database
# ----------------------------------------------------------------------
#
# Usage: scripts/report_utilisation.sh DATABASE.odb
# Fails when the SLVT share is over its limit or the database can't be read.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 1 ]; then
    echo "usage: $0 DATABASE.odb" >&2
    exit 2
fi

log=$(mktemp)
trap 'rm -f "$log"' EXIT

status=0
REPORT_DB=$1 timeout 600 openroad -no_init -no_splash -exit "$root/scripts/report_utilisation.tcl" >"$log" 2>&1 || status=$?
grep -v '^\[INFO\|^OpenROAD\|^Features\|license\|^$' "$log" || true

if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "utilisation report: PASS" ]; then
    echo "report_utilisation: FAIL on $1 (exit $status)" >&2
    exit 1
fi
