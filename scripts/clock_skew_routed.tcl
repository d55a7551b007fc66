# ----------------------------------------------------------------------
# clock_skew_routed.tcl   Clock skew of a routed database from SPEF
# ----------------------------------------------------------------------

# Runs report_clock_skew.tcl with SKEW_DB, SKEW_CORNER and SKEW_SPEF set,
# then checks that the SPEF annotated every driver on the clock network.
# A routed database is never timed from estimates here, because they
# ignore the wires that are there.

if {![info exists ::env(SKEW_SPEF)] || $::env(SKEW_SPEF) eq ""} {
    error "skew: a routed database needs SKEW_SPEF"
}
set spef $::env(SKEW_SPEF)
if {![file readable $spef] || [file size $spef] == 0} {
    error "skew: cannot read SPEF $spef"
}

# The reader splits names at the SPEF's own divider.
set header [open $spef]
set divider ""
set nets 0
while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> found]} {
        set divider $found
    }
    if {[string match {\*D_NET *} $line]} {
        incr nets
    }
}
close $header
if {$divider eq "" || $nets == 0} {
    error "skew: $spef has no *DIVIDER line or no *D_NET"
}
sta::set_path_divider $divider

source [file join [file dirname [info script]] report_clock_skew.tcl]

# ======================================================================
# Annotation of the clock network
# ======================================================================

with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "skew: cannot read the parasitic annotation report"
}

# Dummy loads of the tree (clkload) drive no net, so they need no
# parasitics.
proc driven_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $ports]}]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set clock_drivers {}
set unknown {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        if {[llength [get_property $pin clocks]] > 0 && [driven_loads $pin] > 0} {
            lappend clock_drivers $name
        }
    } elseif {[get_ports -quiet $name] ne ""} {
        if {$name in $clock_ports} {
            lappend clock_drivers $name
        }
    } else {
        lappend unknown $name
    }
}
if {[llength $unknown] > 0} {
    error "skew: [llength $unknown] lines of the annotation report name no pin, first [lrange $unknown 0 2]"
}
if {[llength $clock_drivers] > 0} {
    error "skew: [llength $clock_drivers] clock drivers lack parasitics in $spef, first [lrange $clock_drivers 0 4]"
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "skew: $database has no routed net"
}

set summary [format "parasitics %s: %d nets, %d drivers unannotated, %d partly, none on a clock" \
    $spef $nets $unannotated $partial]
puts $summary
if {[info exists ::env(REPORTS_DIR)]} {
    set report [open [file join $::env(REPORTS_DIR) [file rootname [file tail $database]]_skew_$skew_corner.rpt] a]
    puts $report \n$summary
    close $report
}
