# ----------------------------------------------------------------------
# eco_route_drc.tcl    Router DRC around the changed nets
# ----------------------------------------------------------------------

# ECO_DRC_IN        database to check
# ECO_DRC_REPORT    report of every marker found
# ECO_DRC_WINDOWS   lines of "x1 y1 x2 y2" in database units (default: die)
# ECO_DRC_BASELINE  report of the same check on the database before the
#                   change; its markers are old, the others new
# Each new marker is a line of ECO_DRC_REPORT.new: type, layer, box in
# database units, "known" if the baseline holds a marker of its type and it
# is no short (else "unknown"), and its nets as {name class} pairs, the
# class being listed, clock, supply or signal.

read_db $::env(ECO_DRC_IN)
set threads 4
if { [info exists ::env(ECO_ROUTE_THREADS)] } {
    set threads $::env(ECO_ROUTE_THREADS)
}
set_thread_count $threads
set start [clock milliseconds]
set block [ord::get_db_block]

set windows {}
if { [info exists ::env(ECO_DRC_WINDOWS)] } {
    set stream [open $::env(ECO_DRC_WINDOWS)]
    foreach line [split [read $stream] "\n"] {
        if { [llength $line] == 4 } {
            lappend windows $line
        }
    }
    close $stream
    if { [llength $windows] == 0 } {
        puts "\[ERROR ECO\] $::env(ECO_DRC_WINDOWS) holds no window"
        exit 1
    }
} else {
    set die [$block getDieArea]
    lappend windows [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

set listed [dict create]
if { [info exists ::env(ECO_ROUTE_NETS)] } {
    set stream [open $::env(ECO_ROUTE_NETS)]
    foreach name [split [read $stream] "\n"] {
        if { [string trim $name] ne "" } {
            dict set listed [string trim $name] 1
        }
    }
    close $stream
}

set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\n}

# Markers of the baseline, by their whole text, and their kinds
set old   [dict create]
set kinds [dict create]
if { [info exists ::env(ECO_DRC_BASELINE)] } {
    if { ![file readable $::env(ECO_DRC_BASELINE)] } {
        puts "\[ERROR ECO\] baseline $::env(ECO_DRC_BASELINE) cannot be read"
        exit 1
    }
    set stream [open $::env(ECO_DRC_BASELINE)]
    set text [read $stream]
    close $stream
    foreach {marker type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        dict set old $marker 1
        dict set kinds $type 1
    }
}

# The report writes a net's name as the database holds it, escapes and all;
# a name that the database does not find is retried without backslashes.
proc find_net { name } {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
        set net [$::block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# A clock net drives a clock pin or was built by the clock tree.
proc net_class { net } {
    if { [dict exists $::listed [$net getName]] } {
        return listed
    }
    if { [$net getSigType] in {POWER GROUND} } {
        return supply
    }
    if { [$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]] } {
        return clock
    }
    foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
            return clock
        }
    }
    return signal
}

set units  [$block getDbUnitsPerMicron]
set report [open $::env(ECO_DRC_REPORT) w]
set found  [open $::env(ECO_DRC_REPORT).new w]
set seen   [dict create]
set counts [dict create all 0 old 0 new 0 unknown 0]
foreach window $windows {
    drt::check_drc -output_file $::env(ECO_DRC_REPORT).window -box $window
    set stream [open $::env(ECO_DRC_REPORT).window]
    set text [read $stream]
    close $stream
    foreach {marker type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        if { [dict exists $seen $marker] } {
            continue
        }
        dict set seen $marker 1
        puts -nonewline $report $marker
        dict incr counts all
        if { [dict exists $old $marker] } {
            dict incr counts old
            continue
        }
        dict incr counts new
        set nets {}
        # Split on blanks, not as a Tcl list, which would drop the escapes
        foreach source [regexp -all -inline {\S+} $sources] {
            if { [regexp {^net:(.*)$} $source -> name] } {
                set net [find_net $name]
                if { $net eq "NULL" } {
                    puts "\[ERROR ECO\] marker names net $name, which the database does not hold"
                    exit 1
                }
                lappend nets [list [$net getName] [net_class $net]]
            }
        }
        set known [expr { [dict exists $kinds $type] && $type ne "Short" ? "known" : "unknown" }]
        if { $known eq "unknown" } {
            dict incr counts unknown
        }
        puts $found [list $type $layer [expr { round($x1 * $units) }] [expr { round($y1 * $units) }] \
                         [expr { round($x2 * $units) }] [expr { round($y2 * $units) }] $known \
                         [lsort -unique $nets]]
    }
}
close $report
close $found
file delete $::env(ECO_DRC_REPORT).window

check_antennas -report_file $::env(ECO_DRC_REPORT).antenna
puts [format "\[INFO ECO\] drc: %d markers, %d as in the baseline, %d new (%d short or of a\
                              type that the baseline lacks), %d windows, %.1f s, see %s" \
          [dict get $counts all] [dict get $counts old] [dict get $counts new] \
          [dict get $counts unknown] [llength $windows] \
          [expr { ([clock milliseconds] - $start) / 1000.0 }] $::env(ECO_DRC_REPORT)]
