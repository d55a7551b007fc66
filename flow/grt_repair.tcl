# ----------------------------------------------------------------------
# grt_repair.tcl   Repair on the router's parasitics, second session of
#                  the global route stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] grt_common.tcl]

open_stage 5_1_grt.odb
set_thread_count $num_cores
grt_settings
if {![grt::have_routes]} {
    error "grt: 5_1_grt.odb holds no global routes"
}

# The summary of the routing session, then the same figures read again
# here. The second read also sets the port budgets over the routed wires
# and the derates, which the repairs below work with.
set channel [open $reports/5_1_grt.rpt]
set summary [list [string trimright [read $channel]]]
close $channel
lappend summary [timing_summary "read again from 5_1_grt.odb"]

# ======================================================================
# Repair
# ======================================================================

# The scan ports are freed, as in the earlier stages, so that the shift
# paths get hold buffers too. Each repair is followed by legalisation and
# by routing again only the nets that it touched (reroute_changed).
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_in*}]
repair_design -slew_margin 10 -verbose
reroute_changed

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -verbose
reroute_changed

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin 8 -verbose
set_dont_use [get_lib_cells $hold_delay_cells]
reroute_changed

# The hold buffers and the routes of the changed nets move setup again:
# in r18 the setup repair ended at -0.3 ps on its own estimate, and the
# summary after the hold repair read -23.5 ps (8 endpoints). A second
# setup repair, which keeps the buffers so that the hold cells stay,
# took 18 s on r18's saved result (-8.9 ps when read again) and reached
# +5.1 ps with hold unchanged.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
reroute_changed

# The incremental routes after the first slew repair give some of the
# nets they route again long detours on M2 and M3: r18's scan enable net
# to three u_search.g_shadow gates ran from y 75 up to y 112 and down to
# y 62 for a 66 um span, and read 391 ps of slew at their SE pins on the
# saved result (333 ps at sign-off). r19's result had 11 such pins, all
# on clock gate enables (up to 524 ps). On that result the three repairs
# below took 54, 76 and 35 s: 15 buffers in 10 nets left no slew miss,
# setup went from -7.1 to +5.2 ps (the repair stops short of its margin
# of 15 ps, which allows for the detailed route) and hold from -4.7 to
# +5.3 ps with 3 hold cells.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -verbose
reroute_changed

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -skip_buffer_removal -verbose
reroute_changed

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin 4 -verbose
set_dont_use [get_lib_cells $hold_delay_cells]
reroute_changed

# The estimate reads slew low on the slowest nets: on r20 the 184 pins
# over 240 ps after the detailed route read a median 10% and at most 19%
# above their estimate here (the worst, a stage-1 to stage-2 net of 139 um
# with one load, 290.5 against 249.7 ps), so a margin of 10% let three
# pins on two nets over the 280 ps limit and left 12 more within 5 ps of
# it. With 20% (224 ps here) the worst of those ratios still ends below
# the limit. On r20's result of the repairs above it
# added 238 buffers in 64 s; setup went from +5.0 to +6.4 ps and hold
# from +5.7 to +0.7 ps, which the next repair takes back.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -verbose
reroute_changed

# Input ports hold to a further 8 ps. Their hold check runs from the
# mean register arrival, which the detailed route moves with the whole
# tree, to one register, and the estimate reads their short wires long:
# r20's scan_in[6] path to u_render.u_wn_step.q[265] SI read +4.9 ps
# here and -1.2 ps at sign-off (13.2 fF of wire and pin estimated, 7.6 fF
# extracted). The input budgets' minimum delays are lowered by the margin
# for this repair only, and the SDC is read again after it. On r20's
# result it added 30 cells in 38 s (hold +0.7 to +7.8 ps, that path
# +42.0 ps).
proc tighten_port_hold {margin} {
    set file $::env(REPORTS_DIR)/5_grt_port_hold.sdc
    write_sdc $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    # write_sdc writes ns; the commands here take the Liberty's ps
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        error "grt: time unit [sta::unit_scale time] s, not ps"
    }
    set count 0
    foreach line $lines {
        if {[regexp {^set_input_delay (\S+) (.* -min .*)$} $line -> value rest]} {
            eval set_input_delay [expr {$value * 1000.0 - $margin}] $rest
            incr count
        }
    }
    if {$count == 0} {
        error "grt: no minimum input delay in the SDC"
    }
    return $count
}
puts "grt: [tighten_port_hold 8.0] minimum input delays lowered by 8 ps"
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin 4 -verbose
set_dont_use [get_lib_cells $hold_delay_cells]
reroute_changed
read_constraints
set_propagated_clock [all_clocks]
set_signoff_derates
unset_case_analysis [get_ports {scan_en scan_in*}]

# Setup again after those cells, to the margin of the repair above
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -skip_buffer_removal -verbose
reroute_changed
set_case_analysis 0 [get_ports {scan_en scan_in*}]

global_connect
check_placement -verbose
write_guides $flow_dir/5_grt.guide
write_db $flow_dir/5_grt.odb

lappend summary [timing_summary "after repair"]
set report [open $reports/5_grt.rpt w]
puts $report [join $summary \n\n]
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    > $reports/5_grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    > $reports/5_grt_hold_paths.rpt
