# ----------------------------------------------------------------------
# eco_route_drc.tcl    Router DRC around the changed nets
# ----------------------------------------------------------------------

read_db $::env(ECO_DRC_IN)
set threads 4
if { [info exists ::env(ECO_ROUTE_THREADS)] } {
    set threads $::env(ECO_ROUTE_THREADS)
}
set_thread_count $threads
set start [clock milliseconds]

# Windows are lines of "x1 y1 x2 y2" in database units.  Without them the
# whole die is checked, which on a large block needs far more memory than
# a set of windows around the changed nets.
set windows {}
if { [info exists ::env(ECO_DRC_WINDOWS)] } {
    set stream [open $::env(ECO_DRC_WINDOWS)]
    foreach line [split [read $stream] "\n"] {
        if { [llength $line] == 4 } {
            lappend windows $line
        }
    }
    close $stream
} else {
    set die [[ord::get_db_block] getDieArea]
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

# Markers that name a listed net also go to the .listed file, one a line as
# layer, box in database units and the listed nets.
set units   [[ord::get_db_block] getDbUnitsPerMicron]
set pattern {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\n}
set report  [open $::env(ECO_DRC_REPORT) w]
set found   [open $::env(ECO_DRC_REPORT).listed w]
set seen    [dict create]
set markers 0
set named   0
foreach window $windows {
    drt::check_drc -output_file $::env(ECO_DRC_REPORT).window -box $window
    set stream [open $::env(ECO_DRC_REPORT).window]
    set text [read $stream]
    close $stream
    foreach {marker sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        if { [dict exists $seen $marker] } {
            continue
        }
        dict set seen $marker 1
        puts -nonewline $report $marker
        incr markers
        set nets {}
        foreach source $sources {
            if { [regexp {^net:(.*)$} $source -> name] && [dict exists $listed $name] } {
                lappend nets $name
            }
        }
        if { [llength $nets] > 0 } {
            puts $found [list $layer [expr { round($x1 * $units) }] \
                                          [expr { round($y1 * $units) }] [expr { round($x2 * $units) }] \
                                          [expr { round($y2 * $units) }] [lsort -unique $nets]]
            incr named
        }
    }
}
close $report
close $found
file delete $::env(ECO_DRC_REPORT).window

check_antennas -report_file $::env(ECO_DRC_REPORT).antenna
puts [format "\[INFO ECO\] drc: %d markers, %d naming listed nets, %d windows,\
                              %.1f s, see %s" $markers $named [llength $windows] \
                [expr { ([clock milliseconds] - $start) / 1000.0 }] $::env(ECO_DRC_REPORT)]
