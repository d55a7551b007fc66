# ----------------------------------------------------------------------
# report_place.tcl   Timing, utilisation and Vt mix after placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]

open_stage 3_place.odb
set_thread_count $num_cores

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Slow corner with 5% derates on cells and nets, early and late
set_signoff_derates
estimate_parasitics -placement

set report_path $::env(REPORTS_DIR)/3_place.rpt
set report [open $report_path w]

# ======================================================================
# Timing
# ======================================================================

foreach clock {core_clk cfg_clk} {
    set path [lindex [find_timing_paths -group_path_count 1 -sort_by_slack -path_delay max \
        -to [get_clocks $clock]] 0]
    puts $report [format "%-28s %10.1f ps" "worst setup to $clock" [get_property $path slack]]
}
puts $report [format "%-28s %10.1f ps" "WNS setup" [worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "TNS setup" [total_negative_slack -max]]
puts $report [format "%-28s %10d" "failing setup endpoints" [sta::endpoint_violation_count max]]
puts $report [format "%-28s %10.1f ps" "WNS hold (ideal clocks)" [worst_slack -min]]

# ======================================================================
# Area
# ======================================================================

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set macros 0.0
set taps 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
    }
}
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macros]
puts $report [format "%-28s %10.1f um2" "cell area with taps" [expr {$used - $macros}]]
puts $report [format "%-28s %10.1f %%" "utilisation" [expr {100 * $used / $core_area}]]
puts $report [format "%-28s %10d" "placed cells" $cells]
puts $report [format "%-28s %10d" "taps" $taps]

close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/3_place_paths.rpt

write_verilog $flow_dir/3_place.v

puts [exec cat $report_path]
