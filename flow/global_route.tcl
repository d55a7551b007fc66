# ----------------------------------------------------------------------
# global_route.tcl   Global routing, first of the stage's two sessions
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] grt_common.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

open_stage 4_cts.odb
set_thread_count $num_cores
grt_settings
set_propagated_clock [all_clocks]

# ======================================================================
# Routing
# ======================================================================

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
global_route -congestion_report_file $reports/5_grt_congestion.rpt -verbose {*}$::grt_args

# ======================================================================
# Timing summary
# ======================================================================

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
# Hand-over to the repair session
# ======================================================================


# The repairs run in a session of their own (grt_repair.tcl) from the
# database written here, which keeps the global routes. In this session
# the resizer routes every repeater it inserts at once, by maze routing:
# on r27's routes the first slew repair and its reroute took 1,614 s here
# and 205 s in a session started from the written database (run record
# r28, section 5), with different repairs, since the changed nets are
# read differently. On the 2.0 tree of run r31 the stage took 2,197 s
# against r29's 3,842 s in one session, and ended at +15.1 ps of setup and
# +1.2 ps of hold against +15.0 and -3.7 ps.
global_connect
write_db $flow_dir/5_1_grt.odb
set report [open $reports/5_1_grt.rpt w]
puts $report [join $summary \n\n]
close $report
