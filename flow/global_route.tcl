# ----------------------------------------------------------------------
# global_route.tcl   Global routing, repair on the router's parasitics
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

set ::clock_tree_built 1
open_stage 4_cts.odb
set_thread_count $num_cores
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ======================================================================
# Routing
# ======================================================================

set_routing_layers -signal M2-M7 -clock M4-M7

# M2 loses most to the rails and pin access. M6 is kept fuller for the
# 528 nets of the pass-through band, which need three quarters of its
# tracks there. With the 256x64 macros in the search core, 0.50 and 0.30
# overflowed on M4 and M6 (r10); with them on the south edge these values
# route without overflow, and M7 stays below a tenth used.
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6    0.15
set_global_routing_layer_adjustment M7    0.25

# FastRoute's layer assignment prefers the lower layers, and its
# overflow iterations detoured critical nets around the search core's
# horizontal hot spots: on r14e's tree, 4,402 GCell overflows before
# those iterations grew the wire by 10% and moved setup from +5.8 ps on
# the placement estimate to -188.4 ps (a 34 um net of the worst path
# took 100 um of guides), and the clock pins arrived 27.6 ps later on
# average, up to 120 ps. With the worst 10% of nets resistance-aware,
# the same route gave -25.2 ps, the clock pins 15.9 ps earlier than
# estimated (spread of the shift 3.3 ps) and 1.5% less wire (run r16).
set grt_args {-critical_nets_percentage 10 -resistance_aware}

# The tree builder gives each clock gate's output net the double-spaced
# rule of a tree root, though that net only joins the gate to the one
# buffer beside it (229 nets of 0.2 to 9.4 um, median 0.4 um, on r14e's
# tree). On so short a net the rule buys no coupling but takes room at
# the pins where gates stand together, as the eight u_search.g_shadow row
# gates do within 4 um, where r17's last router markers, its short and
# its DRC marker sat, on the root nets below those gates (finding F5).
# The root nets below the gates keep the rule. With this and the other
# changes of run r18 the route ended within its cap; how much of that is
# this change's was not measured.
set stub_rules 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set net [[sta::sta_to_db_pin [lib_pin $gate GCLK]] getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr stub_rules
    }
}
puts "grt: non-default rule taken off $stub_rules clock gate output nets"

pin_access
global_route -congestion_report_file $reports/5_grt_congestion.rpt -verbose {*}$grt_args

# ======================================================================
# Timing summary
# ======================================================================

# The port budgets follow the mean register arrival, which needs the
# wires, so the SDC is read again once they are estimated. Setup is read
# at the slow corner and hold at the fast one, with 5% derates.
proc timing_summary {title} {
    estimate_parasitics -global_routing
    read_constraints
    set_propagated_clock [all_clocks]
    set_signoff_derates
    set lines [list "== $title"]
    lappend lines [format "%-32s %10.1f ps" "WNS setup" [worst_slack -max]]
    lappend lines [format "%-32s %10.1f ps" "TNS setup" [total_negative_slack -max]]
    lappend lines [format "%-32s %10d" "failing setup endpoints" [sta::endpoint_violation_count max]]
    lappend lines [format "%-32s %10.1f ps" "WNS hold" [worst_slack -min]]
    lappend lines [format "%-32s %10d" "failing hold endpoints" [sta::endpoint_violation_count min]]
    unset_case_analysis [get_ports {scan_en scan_in*}]
    lappend lines [format "%-32s %10.1f ps" "WNS hold, scan ports free" [worst_slack -min]]
    lappend lines [format "%-32s %10d" "failing hold, scan ports free" [sta::endpoint_violation_count min]]
    set_case_analysis 0 [get_ports {scan_en scan_in*}]
    lappend lines [format "%-32s %10d" "pins over the slew limit" [sta::max_slew_violation_count]]
    lappend lines [format "%-32s %10d" "instances" [llength [[ord::get_db_block] getInsts]]]
    set text [join $lines \n]
    puts $text
    return $text
}

set summary [list [timing_summary "after global route"]]

# ======================================================================
# Late gated branches
# ======================================================================

# On the router's wires some trees below a clock gate arrive up to
# 140 ps after the mean register, which the placement estimate did not
# show (stage 1 to stage 2 of the refinement lanes lost 187 ps of skew).
# Each gate whose registers' mean arrival is more than gate_limit late
# is moved to an earlier tree net by that amount, then the branch is
# read again on its new route and corrected once more.
set gate_limit  25.0
set gate_window 10.0

proc retap_late_gates {gates} {
    global_route -start_incremental
    set register_mean [register_mean]
    set taps [tree_taps]
    set moved {}
    foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
        set name [get_full_name $gate]
        if {[llength $gates] > 0 && $name ni $gates} {
            continue
        }
        set gate_clock [lib_pin $gate CLK]
        if {[get_full_name [get_property $gate_clock clocks]] ne "core_clk"} {
            continue
        }
        set sinks [gate_sinks $gate]
        if {[llength $sinks] == 0} {
            continue
        }
        set late [expr {[mean [lmap pin $sinks {arrival $pin}]] - $register_mean}]
        if {abs($late) <= $::gate_limit || ([llength $gates] == 0 && $late < 0)} {
            continue
        }
        set target [expr {[arrival $gate_clock] - $late}]
        lassign [move_gate $gate_clock $target $taps $::gate_window] net distance
        puts [format "grt: %-64s late %6.1f ps, gate on %s, %.0f um away" $name $late $net $distance]
        lappend moved $name
    }
    global_route -end_incremental {*}$::grt_args -congestion_report_file $::env(REPORTS_DIR)/5_grt_congestion_taps.rpt

    # The pin moves leave nets marked for new parasitics that the router's
    # estimate does not clear, and the next repair command stops on them
    # (EST-0104). The placement estimate clears the marks first.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    return $moved
}

# GRT_MOVE_GATES = 0 leaves the gates where the tree put them. Moved
# gates hurt shift hold only where chains cross gated branches, which
# the stitch stage now avoids (runs r06 and r08).
if {$::env(GRT_MOVE_GATES)} {
    estimate_parasitics -global_routing
    set moved [retap_late_gates {}]
    puts "grt: [llength $moved] clock gates moved"
    if {[llength $moved] > 0} {
        retap_late_gates $moved
    }
    lappend summary [timing_summary "after moving late clock gates"]
}

# ======================================================================
# Repair
# ======================================================================

# The scan ports are freed, as in the earlier stages, so that the shift paths get
# hold buffers too. Each repair is followed by legalisation and by
# routing again only the nets that it touched.
proc reroute_changed {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$::grt_args -congestion_report_file $::env(REPORTS_DIR)/5_grt_congestion_repair.rpt
}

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
