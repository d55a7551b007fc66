#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_floorplan_selftest.sh   Faults that the floorplan check must catch
# ----------------------------------------------------------------------
#
# Usage: scripts/check_floorplan_selftest.sh PLACED.odb
# Each fault is planted in a scratch copy of the database or of the flow
# settings. The check must fail on each one with the expected message.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
check=$root/scripts/check_floorplan.sh

if [ $# -ne 1 ] || [ ! -r "$1" ]; then
    echo "usage: $0 PLACED.odb (a readable database)" >&2
    exit 2
fi
database=$1

scratch=$(mktemp -d "${TMPDIR:-/tmp}/floorplan_selftest.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# Settings that meet the target, so that each run shows only its fault
good_settings=$scratch/good_settings.tcl
bad_settings=$scratch/bad_settings.tcl
echo "set_routing_layers -signal M2-M7 -clock M2-M7" >"$good_settings"
echo "set_routing_layers -signal M2-M8 -clock M2-M7" >"$bad_settings"

# ======================================================================
# Faults in the database
# ======================================================================

cat >"$scratch/plant.tcl" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set core [$block getCoreArea]

switch $::env(FAULT) {
    orientation {
        [lindex $macros 0] setPlacementStatus PLACED
        [lindex $macros 0] setOrient R180
    }
    channel {
        # The second macro goes 5 um beside the first, on whichever side
        # keeps it inside the core.
        set first  [lindex $macros 0]
        set second [lindex $macros 1]
        set gap    [expr {5 * [$block getDbUnitsPerMicron]}]
        set box    [$first getBBox]
        set width  [[$second getBBox] getDX]
        set x [expr {[$box xMax] + $gap}]
        if {$x + $width > [$core xMax]} {
            set x [expr {[$box xMin] - $gap - $width}]
        }
        $second setPlacementStatus PLACED
        $second setLocation $x [$box yMin]
    }
    pin {
        set bterm [$block findBTerm fill_tvalid]
        set layer [$tech findLayer M5]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set die [$block getDieArea]
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + 24}] [expr {[$die yMin] + 200}]
        $bpin setPlacementStatus PLACED
    }
    scan {
        odb::dbBTerm_destroy [$block findBTerm {scan_out[16]}]
    }
    supply {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "POWER"} {
                    $iterm disconnect
                    break
                }
            }
            break
        }
    }
    outline {
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 10}]]
    }
}

write_db $::env(FAULT_DB)
TCL

caught=0
missed=0

# A fault counts as caught only by a message that the unmodified
# database does not give.
baseline=$("$check" "$database" "$good_settings" 2>&1) || true

# expect NAME MESSAGE DATABASE SETTINGS: the check must fail with MESSAGE
expect() {
    local name=$1 message=$2 target=$3 settings=$4 output status=0
    if grep -qF -- "$message" <<<"$baseline"; then
        echo "MISSED  $name: the unmodified database already fails with '$message'"
        missed=$((missed + 1))
        return
    fi
    output=$("$check" "$target" "$settings" 2>&1) || status=$?
    if [ "$status" -ne 0 ] && grep -qF -- "$message" <<<"$output"; then
        echo "caught  $name: $(grep -m1 -F -- "$message" <<<"$output")"
        caught=$((caught + 1))
    else
        echo "MISSED  $name: exit $status, no line with '$message'"
        echo "$output" | sed 's/^/        /'
        missed=$((missed + 1))
    fi
}

for fault in orientation channel pin scan supply outline; do
    log=$scratch/$fault.log
    if ! SOURCE_DB=$database FAULT=$fault FAULT_DB=$scratch/$fault.odb \
            timeout 600 openroad -no_init -no_splash -exit "$scratch/plant.tcl" >"$log" 2>&1 ||
       [ ! -s "$scratch/$fault.odb" ]; then
        echo "MISSED  $fault: the fault could not be planted"
        cat "$log"
        missed=$((missed + 1))
    fi
done

[ -s "$scratch/orientation.odb" ] && expect orientation "is placed R180, not R0 or MY" "$scratch/orientation.odb" "$good_settings"
[ -s "$scratch/channel.odb" ]     && expect channel "um apart, under 10 um" "$scratch/channel.odb" "$good_settings"
[ -s "$scratch/pin.odb" ]         && expect pin "fill_tvalid is on the south edge, not the north edge" "$scratch/pin.odb" "$good_settings"
[ -s "$scratch/scan.odb" ]        && expect scan "scan_out has bits" "$scratch/scan.odb" "$good_settings"
[ -s "$scratch/supply.odb" ]      && expect supply "supply pins are not on a supply net" "$scratch/supply.odb" "$good_settings"
[ -s "$scratch/outline.odb" ]     && expect outline "FAIL  die" "$scratch/outline.odb" "$good_settings"

# ======================================================================
# Faults in the inputs and the settings
# ======================================================================

expect missing_database "cannot read the database" "$scratch/none.odb" "$good_settings"
expect missing_settings "cannot read the flow setting file" "$database" "$scratch/none.tcl"
expect routing_layer "names M8, outside M1 to M7" "$database" "$bad_settings"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
