# ----------------------------------------------------------------------
# eco1_report.tcl   Timing figures of a routed database for the ECO
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow platform.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow eco_figures.tcl]

set ::clock_tree_built 1
read_db $::env(ECO1_FIGURES_DB)
read_views
set_thread_count $num_cores
set block [ord::get_db_block]

set spef $::env(ECO1_FIGURES_SPEF)
if {![file readable $spef]} {
    error "eco1 report: no SPEF $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# Port budgets start at the mean register arrival over the extracted wires
read_constraints

set lines [timing_figures]
set signal_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        incr signal_nets
    }
}
lappend lines [figure_line signal_nets $signal_nets]
lappend lines [figure_line instances [llength [$block getInsts]]]

set handle [open $::env(ECO1_FIGURES_OUT) w]
puts $handle [join $lines \n]
close $handle
puts "eco1 report: [file tail $::env(ECO1_FIGURES_DB)]\n[join $lines \n]"

# ======================================================================
# Changed endpoints
# ======================================================================

# Worst setup and hold path into each register input that the ECO rewired
if {[info exists ::env(ECO1_CONES)]} {
    source $::env(ECO1_CONES)
    sta::redirect_file_begin [file rootname $::env(ECO1_FIGURES_OUT)]_paths.txt
    foreach entry $eco_endpoints {
        lassign $entry name pin
        # Bus brackets do not match as themselves in a pattern
        set pins {}
        foreach candidate [get_pins -quiet [string map {[ ? ] ?} $name]*/$pin] {
            set full [get_full_name $candidate]
            regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?/} $full / full
            if {$full eq "$name/$pin"} {
                lappend pins $candidate
            }
        }
        if {[llength $pins] != 1} {
            error "eco1 report: [llength $pins] pins match $name/$pin"
        }
        foreach {check corner} {max slow min fast} {
            report_checks -path_delay $check -corner $corner -through $pins \
                -fields {slew cap fanout} -digits 1 -format full_clock_expanded
        }
    }
    sta::redirect_file_end
}
