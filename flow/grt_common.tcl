# ----------------------------------------------------------------------
# grt_common.tcl   Settings and procedures of both global route sessions
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
set reports $::env(REPORTS_DIR)

# Cell list, routing layers and router options, set once the database
# and the libraries are read
proc grt_settings {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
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
    set ::grt_args {-critical_nets_percentage 10 -resistance_aware}
}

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

# ======================================================================
# Incremental routes
# ======================================================================

# The scan ports are freed, as in the earlier stages, so that the shift paths get
# hold buffers too. Each repair is followed by legalisation and by
# routing again only the nets that it touched.
proc reroute_changed {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$::grt_args -congestion_report_file $::env(REPORTS_DIR)/5_grt_congestion_repair.rpt
}

