# ----------------------------------------------------------------------
# report_port_slacks.tcl   Worst port slack by bus, one corner a session
# ----------------------------------------------------------------------

# Environment: PORTS_DB (routed .odb), PORTS_SPEF (its SPEF), PORTS_SDC
# (the mode's SDC), PORTS_CORNER (slow: setup, fast: hold), FLOW_DIR.
# For every port but the clocks, the worst path from an input or to an
# output is read at the corner, and the ports are summed by bus (the name
# without its index): worst slack, bits below zero, bits timed and bits
# without a path. The report ends with "port report: DONE"; a port that
# cannot be read stops it.

source [file join [file dirname [info script]] .. flow platform.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

foreach name {PORTS_DB PORTS_SPEF PORTS_SDC PORTS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ports: $name is not set"
    }
}
set corner $::env(PORTS_CORNER)
if {$corner ni {slow fast}} {
    error "ports: PORTS_CORNER must be slow or fast, not $corner"
}
set side [dict get {slow max fast min} $corner]
set ::env(FLOW_CORNERS) $corner
foreach name {PORTS_DB PORTS_SPEF PORTS_SDC} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        error "ports: cannot read $::env($name)"
    }
}

read_db $::env(PORTS_DB)
if {[ord::get_db_block] eq "NULL"} {
    error "ports: $::env(PORTS_DB) holds no block"
}
read_views
read_spef $::env(PORTS_SPEF)

# The budgets count from the mean register arrival, so the SDC is read
# over the extracted wires, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
set_signoff_derates

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# ======================================================================
# Worst path of each port
# ======================================================================

set buses [dict create]
foreach direction {input output} {
    foreach port [get_ports -filter "direction == $direction" *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set bus [regsub {\[\d+\]$} $name ""]
        set key "$bus $direction"
        if {![dict exists $buses $key]} {
            dict set buses $key [dict create worst "" failing 0 timed 0 untimed 0 bits 0]
        }
        dict with buses $key {
            incr bits
        }
        set flag [expr {$direction eq "input" ? "-from" : "-to"}]
        set path [lindex [find_timing_paths $flag $port -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
            dict with buses $key {
                incr untimed
            }
            continue
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "ports: slack '$slack' of $name cannot be read"
        }
        dict with buses $key {
            incr timed
            if {$slack < 0} {
                incr failing
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
}

set timed_ports 0
dict for {key values} $buses {
    incr timed_ports [dict get $values timed]
}
if {$timed_ports == 0} {
    error "ports: no port has a timed path"
}

# ======================================================================
# Report
# ======================================================================

puts [format "ports: %s, %s corner (%s), %s" [file tail $::env(PORTS_SDC)] $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] [file tail $::env(PORTS_DB)]]
puts [format "%-20s %-6s %10s %8s %6s %8s" bus dir "worst ps" failing timed untimed]
foreach key [lsort [dict keys $buses]] {
    lassign $key bus direction
    dict with buses $key {
        set shown [expr {$worst eq "" ? "--" : [format %.1f $worst]}]
        puts [format "%-20s %-6s %10s %8d %6d %8d" $bus $direction $shown $failing $timed $untimed]
    }
}
puts "port report: DONE"
