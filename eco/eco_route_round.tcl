# ----------------------------------------------------------------------
# eco_route_round.tcl  One routing round on the scratch database
# ----------------------------------------------------------------------

proc fail { message } {
    puts "\[ERROR ECO\] $message"
    exit 1
}

proc read_lines { path } {
    set lines {}
    if { [file exists $path] } {
        set stream [open $path]
        foreach line [split [read $stream] "\n"] {
            if { [string trim $line] ne "" } {
                lappend lines [string trim $line]
            }
        }
        close $stream
    }
    return $lines
}

proc write_blocking_nets { nets } {
    set nets [lsort -unique $nets]
    set stream [open $::work/blocking_nets.txt w]
    puts $stream [join $nets "\n"]
    close $stream
    if { [llength $nets] > 0 } {
        puts "\[ERROR ECO\] held nets in the way: $nets\
                    (also in $::work/blocking_nets.txt)"
    }
}

set work $::env(ECO_ROUTE_WORK)
read_db $::env(ECO_ROUND_IN)
set_thread_count $::env(ECO_ROUTE_THREADS)

# The database does not keep the flow's layer range
if { ![info exists ::env(ECO_ROUTE_LAYERS)] } {
    fail "ECO_ROUTE_LAYERS is not set"
}
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ======================================================================
# Repairs from the previous round
# ======================================================================

# From the second round on, the round starts from the previous round's
# scratch database, where the listed nets keep their wires and earlier
# rounds' obstructions stay. Every line of round_obstructions.txt (layer and
# box in database units) is a new obstruction on its layer, so that the
# router keeps a rerouted wire away from a held wire's corner there. The nets of
# round_reroute.txt lose their wires and are routed again; a held net among
# them becomes a routed net (released).
# A marker's box can be a line (a corner-spacing box of no height), so each
# is grown by 2 nm.
set grow [expr { round(0.002 * [$block getDbUnitsPerMicron]) }]
foreach line [read_lines $work/round_obstructions.txt] {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" } {
        fail "repair obstruction on unknown layer $layer_name"
    }
    odb::dbObstruction_create $block $layer [expr { $x1 - $grow }] [expr { $y1 - $grow }] \
        [expr { $x2 + $grow }] [expr { $y2 + $grow }]
}
set released 0
foreach name [read_lines $work/round_reroute.txt] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
        fail "net $name to route again is not in the database"
    }
    if { [$net isSpecial] } {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        incr released
    }
    if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
if { [file exists $work/round_reroute.txt] } {
    puts "\[INFO ECO\] repairs: [llength [read_lines $work/round_obstructions.txt]]\
                obstructions, [llength [read_lines $work/round_reroute.txt]] nets routed\
                again, $released of them released"
}

# ======================================================================
# Pin access
# ======================================================================

# A listed pin without an access point would stop the detailed router with
# DRT-1231, so it is caught here, with the held nets whose wires cross the
# pin's cell.  Adding those nets to ECO_ROUTE_NETS lets the router move them.
set start [clock milliseconds]
pin_access
set blocked {}
set blocking {}
foreach name [read_lines $::env(ECO_ROUTE_NETS)] {
    foreach iterm [[$block findNet $name] getITerms] {
        if { [[$iterm getMTerm] getSigType] in {POWER GROUND} ||
                  [llength [$iterm getPrefAccessPoints]] > 0 } {
            continue
        }
        lappend blocked [$iterm getName]
        set cell [[$iterm getInst] getBBox]
        foreach net [$block getNets] {
            set swire [$net getFirstSWire]
            if { $swire eq "NULL" || [$net getSigType] in {POWER GROUND} } {
                continue
            }
            foreach sbox [$swire getWires] {
                if { [$sbox xMin] <= [$cell xMax] && [$sbox xMax] >= [$cell xMin] &&
                          [$sbox yMin] <= [$cell yMax] && [$sbox yMax] >= [$cell yMin] } {
                    lappend blocking [$net getName]
                    break
                }
            }
        }
    }
}
if { [llength $blocked] > 0 } {
    puts "\[ERROR ECO\] listed pins without access point: $blocked"
    write_blocking_nets $blocking
    fail "routing failed"
}
puts [format "\[INFO ECO\] access %8.1f s" \
                [expr { ([clock milliseconds] - $start) / 1000.0 }]]

# ======================================================================
# Route
# ======================================================================

# Held wires take most of the global routing capacity around the change, so
# overflow is allowed and the detailed router is the judge.
set start [clock milliseconds]
global_route -allow_congestion -verbose \
    -congestion_report_file $work/congestion.rpt
puts [format "\[INFO ECO\] groute %8.1f s" \
                [expr { ([clock milliseconds] - $start) / 1000.0 }]]

set end_iteration {}
if { [info exists ::env(ECO_ROUTE_END_ITER)] } {
    set end_iteration [list -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
}
set start [clock milliseconds]
set routed [expr { ![catch { detailed_route -output_drc $work/route_drc.rpt \
                                                              -verbose 1 {*}$end_iteration } message] }]
puts [format "\[INFO ECO\] droute %8.1f s" \
                [expr { ([clock milliseconds] - $start) / 1000.0 }]]

# Held nets named by the remaining violations are the ones to add to
# ECO_ROUTE_NETS, so that the router may move their wires.
if { !$routed } {
    fail "detailed_route stopped: $message"
}
set violations [drt::detailed_route_num_drvs]
if { $violations != 0 } {
    puts "\[ERROR ECO\] $violations router violations remain after the last\
                pass, see $work/route_drc.rpt"
    set blocking {}
    foreach {match name} [regexp -all -inline {net:(\S+)} \
                                                    [join [read_lines $work/route_drc.rpt] "\n"]] {
        set net [$block findNet $name]
        if { $net ne "NULL" && [$net isSpecial] &&
                  [$net getSigType] ni {POWER GROUND} } {
            lappend blocking $name
        }
    }
    write_blocking_nets $blocking
    fail "routing failed"
}

# ======================================================================
# Antennas and write
# ======================================================================

# Held nets are special in this session, so the antenna check sees only the
# listed nets.
set antenna_nets [check_antennas -report_file $work/antenna.rpt]
set wired 0
foreach name [read_lines $::env(ECO_ROUTE_NETS)] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        incr wired
    }
}
write_db $::env(ECO_ROUND_OUT)
puts "\[INFO ECO\] route: $wired listed nets with wire, $violations router\
            violations, $antenna_nets antenna violations"
