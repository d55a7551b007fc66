# ----------------------------------------------------------------------
# report_utilisation.tcl   Utilisation and SLVT share of a database
# ----------------------------------------------------------------------

# Run by scripts/report_utilisation.sh, which sets REPORT_DB and reads
# the verdict on the last line. Utilisation counts cells, taps and macros
# over the core. Fillers and decaps (LEF class CORE SPACER) are reported
# on their own line and left out of it. The SLVT share counts logic cells
# only, so taps, fillers and the SLVT decaps are left out of it.

set slvt_limit 32.0

if {![info exists ::env(REPORT_DB)] || ![file readable $::env(REPORT_DB)]} {
    puts "cannot read the database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : {(REPORT_DB unset)}}]"
    puts "utilisation report: FAIL"
    exit 1
}
set db_path $::env(REPORT_DB)
if {[catch {read_db $db_path} message] || [ord::get_db_block] eq "NULL"} {
    puts "cannot load $db_path"
    puts "utilisation report: FAIL"
    exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# ======================================================================
# Areas and counts
# ======================================================================

set cell_area   0.0
set tap_area    0.0
set macro_area  0.0
set filler_area 0.0
set cells         0
set slvt_cells    0
set macros        0
set taps          0
set fillers       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        incr macros
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        set filler_area [expr {$filler_area + [area_um2 $master]}]
        incr fillers
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [area_um2 $master]}]
        incr taps
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0 || $cells == 0} {
    puts "$db_path has no core or no standard cells"
    puts "utilisation report: FAIL"
    exit 1
}

set row_area 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight] / ($dbu * $dbu)}]
}
if {$row_area <= 0} {
    puts "$db_path has no rows"
    puts "utilisation report: FAIL"
    exit 1
}

set utilisation [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set row_fill    [expr {100 * ($cell_area + $tap_area + $filler_area) / $row_area}]
set slvt_share  [expr {100.0 * $slvt_cells / $cells}]

# ======================================================================
# Report
# ======================================================================

puts [format "%-22s %s"            database       $db_path]
puts [format "%-22s %12.1f um2"    "core area"    $core_area]
puts [format "%-22s %12.1f um2"    "cell area"    $cell_area]
puts [format "%-22s %12.1f um2"    "tap area"     $tap_area]
puts [format "%-22s %12.1f um2"    "macro area"   $macro_area]
puts [format "%-22s %12.1f um2"    "filler area"  $filler_area]
puts [format "%-22s %12d"          "cells"        $cells]
puts [format "%-22s %12d"          "taps"         $taps]
puts [format "%-22s %12d"          "fillers"      $fillers]
puts [format "%-22s %12d"          "macros"       $macros]
puts [format "%-22s %12.1f %%"     "utilisation"  $utilisation]
puts [format "%-22s %12.1f um2"    "row area"     $row_area]
puts [format "%-22s %12.1f %%"     "rows filled"  $row_fill]
puts [format "%-22s %12d"          "SLVT cells"   $slvt_cells]
puts [format "%-22s %12.1f %% (limit %.0f %%)" "SLVT share" $slvt_share $slvt_limit]

if {$slvt_share > $slvt_limit} {
    puts "utilisation report: FAIL"
    exit 1
}
puts "utilisation report: PASS"
exit 0
