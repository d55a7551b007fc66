# ----------------------------------------------------------------------
# global_route.tcl   Global routing, congestion and timing read-out
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]

set ::clock_tree_built 1
open_stage 4_cts.odb
set_thread_count $num_cores
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)

# ======================================================================
# Routing
# ======================================================================

set_routing_layers -signal M2-M7 -clock M4-M7

# M2 loses more to the rails and pin access than the upper layers. At
# 0.40 on M2 and 0.25 above, overflow was left after 18 extra rip-up
# iterations. These lower values route without overflow.
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3-M7 0.10

pin_access
global_route -congestion_report_file $reports/5_grt_congestion.rpt -verbose

write_guides $flow_dir/5_grt.guide
write_db $flow_dir/5_grt.odb

# ======================================================================
# Timing
# ======================================================================

# The port budgets follow the mean register arrival, which needs the
# wires, so the SDC is read again once they are estimated.
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
set_signoff_derates

set report_path $reports/5_grt.rpt
set report [open $report_path w]
puts $report [format "%-32s %10.1f ps" "WNS setup" [worst_slack -max]]
puts $report [format "%-32s %10.1f ps" "TNS setup" [total_negative_slack -max]]
puts $report [format "%-32s %10d" "failing setup endpoints" [sta::endpoint_violation_count max]]
puts $report [format "%-32s %10.1f ps" "WNS hold" [worst_slack -min]]
puts $report [format "%-32s %10d" "failing hold endpoints" [sta::endpoint_violation_count min]]

unset_case_analysis [get_ports scan_en]
puts $report [format "%-32s %10.1f ps" "WNS hold, scan_en free" [worst_slack -min]]
puts $report [format "%-32s %10d" "failing hold, scan_en free" [sta::endpoint_violation_count min]]
set_case_analysis 0 [get_ports scan_en]
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    > $reports/5_grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    > $reports/5_grt_hold_paths.rpt

puts [exec cat $report_path]
