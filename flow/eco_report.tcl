# ----------------------------------------------------------------------
# eco_report.tcl   Figures of the ECO database against those before
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_figures.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage 5_3_eco.odb
set_thread_count $num_cores
set reports $::env(REPORTS_DIR)

# The SPEF is extracted from 5_3_eco.odb in a session of its own.
set spef $flow_dir/5_3_eco.spef
if {![file readable $spef]} {
    error "eco report: no SPEF $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# The SDC sets the port budgets at the mean register arrival, which it
# reads when it is loaded, so it is read again over the extracted wires.
# Read before them (by open_stage), r20's routed database gave the scan
# ports a reference register 6.7 ps early at FF, and hold from scan_in[6]
# read -7.9 ps here against sign-off's -1.2 ps; read again, -1.2 ps.
read_constraints

set after [timing_figures]
lappend after [figure_line router_markers [router_violations $reports/5_3_eco_drc.rpt]]
puts "eco report: after\n[join $after \n]"

# ======================================================================
# Figures before and the repair's record
# ======================================================================

proc read_figures {path} {
    if {![file readable $path]} {
        error "eco report: cannot read $path"
    }
    set figures [dict create]
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "eco report: cannot parse '$line' in $path"
        }
        dict set figures {*}$line
    }
    close $file
    return $figures
}

set before [dict merge [read_figures $reports/5_3_eco_before.txt] [read_figures $reports/5_3_eco_route.txt]]
set now [dict create]
foreach line $after {
    dict set now {*}$line
}

# ======================================================================
# Report
# ======================================================================

set rows {
    setup_wns_ss      "setup WNS, SS (ps)"
    setup_tns_ss      "setup TNS, SS (ps)"
    setup_failing     "failing setup endpoints"
    hold_wns_ff       "hold WNS, FF (ps)"
    hold_tns_ff       "hold TNS, FF (ps)"
    hold_wns_ss       "hold WNS, SS (ps)"
    hold_failing      "failing hold endpoints"
    setup_wns_ss_scan "setup WNS, SS, scan_en free (ps)"
    setup_tns_ss_scan "setup TNS, SS, scan_en free (ps)"
    hold_wns_ff_scan  "hold WNS, FF, scan_en free (ps)"
    hold_tns_ff_scan  "hold TNS, FF, scan_en free (ps)"
    hold_failing_scan "failing hold, scan_en free"
    max_slew_pins     "max slew violations (pins)"
    max_cap_pins      "max cap violations (pins)"
    router_markers    "router markers"
}

set lines [list "ECO on the routed database, 5_route.odb to 5_3_eco.odb" ""]
lappend lines [format "%-36s %12s %12s" figure before after]
lappend lines [string repeat - 62]
foreach {key title} $rows {
    if {![dict exists $before $key] || ![dict exists $now $key]} {
        error "eco report: figure $key is missing"
    }
    lappend lines [format "%-36s %12s %12s" $title [dict get $before $key] [dict get $now $key]]
}

lappend lines "" "Cells changed by the repair"
lappend lines [format "%-36s %12s" "drivers to SLVT for slew" [dict get $before cells_vt_slew]]
lappend lines [format "%-36s %12s" "to SLVT for setup" [dict get $before cells_vt_setup]]
lappend lines [format "%-36s %12s" "one threshold slower for hold" [dict get $before cells_vt_hold]]
lappend lines [format "%-36s %12s" resized [dict get $before cells_resized]]
foreach key [lsort [dict keys $before added_*]] {
    lappend lines [format "%-36s %12s" "added [string range $key 6 end]" [dict get $before $key]]
}
lappend lines [format "%-36s %12s" "nets routed again" [dict get $before nets_rerouted]]
lappend lines [format "%-36s %12s" "router restarts after DRT-1231" [dict get $before route_restarts]]

lappend lines "" "Run time"
lappend lines [format "%-36s %10s s" "repair session" [dict get $before repair_seconds]]
lappend lines [format "%-36s %10s s" "detailed routing session" [dict get $before route_seconds]]
lappend lines [format "%-36s %10s s" "report session" [expr {[clock seconds] - $start}]]

set report [open $reports/5_3_eco.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    > $reports/5_3_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    > $reports/5_3_eco_hold_paths.rpt
