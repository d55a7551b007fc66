# ----------------------------------------------------------------------
# eco_route_nets.tcl   Route the changed nets, hold every other wire
# ----------------------------------------------------------------------

proc fail { message } {
    puts "\[ERROR ECO\] $message"
    exit 1
}

# Each step runs in its own process, so only one database is in memory at a
# time and every routing round starts the router from a freshly read design.
proc run_step { step args } {
    set start [clock milliseconds]
    if { [catch { exec {*}$args >@ stdout 2>@ stderr }] } {
        fail "$step step failed, no result written"
    }
    set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
    lappend ::step_seconds $step $seconds
    puts [format "\[INFO ECO\] %-8s %8.1f s" $step $seconds]
}

# ======================================================================
# Settings
# ======================================================================

foreach name {ECO_ROUTE_IN ECO_ROUTE_NETS ECO_ROUTE_OUT ECO_ROUTE_WORK} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
        fail "$name is not set"
    }
}
foreach name {ECO_ROUTE_IN ECO_ROUTE_NETS} {
    if { ![file readable $::env($name)] } {
        fail "$name $::env($name) cannot be read"
    }
}

set script_dir [file dirname [file normalize [info script]]]
set work       [file normalize $::env(ECO_ROUTE_WORK)]
set out        [file normalize $::env(ECO_ROUTE_OUT)]
set rounds     3
set openroad   openroad
if { ![info exists ::env(ECO_ROUTE_THREADS)] } {
    set ::env(ECO_ROUTE_THREADS) 4
}
if { [info exists ::env(ECO_ROUTE_REPAIR_ROUNDS)] } {
    set rounds $::env(ECO_ROUTE_REPAIR_ROUNDS)
}
if { [info exists ::env(ECO_ROUTE_OPENROAD)] } {
    set openroad $::env(ECO_ROUTE_OPENROAD)
}
set ::env(ECO_ROUTE_WORK) $work
set step_seconds {}

set stream [open $::env(ECO_ROUTE_NETS)]
set listed [dict create]
foreach name [split [read $stream] "\n"] {
    if { [string trim $name] ne "" } {
        dict set listed [string trim $name] 1
    }
}
close $stream

file mkdir $work
file delete -force $out $work/held.odb $work/routed.odb $work/result.odb \
    $work/blocking_nets.txt $work/round_obstructions.txt $work/round_reroute.txt \
    $work/released_nets.txt

# The steps read the working list, which grows by the held nets released
set ::env(ECO_ROUTE_NETS) $work/route_nets.txt
proc write_list {} {
    set stream [open $::env(ECO_ROUTE_NETS) w]
    puts $stream [join [lsort [dict keys $::listed]] "\n"]
    close $stream
}
write_list

# ======================================================================
# Hold unlisted nets
# ======================================================================

# A new cell can land with a pin under a held wire, which only moving
# that wire clears (r23: a short on M2 between a new cone net and
# u_regs._013_). The held nets that a leftover violation names are
# released, routed with the listed ones, and the route starts again, at
# most three times.
set releases 0
while {1} {
    run_step hold $openroad -python -no_init -no_splash -exit \
        $script_dir/eco_route_hold.py
    set ::env(ECO_ROUND_IN)  $work/held.odb
    set ::env(ECO_ROUND_OUT) $work/routed.odb
    set start [clock milliseconds]
    if { ![catch { exec $openroad -no_init -no_splash -exit \
                       $script_dir/eco_route_round.tcl >@ stdout 2>@ stderr }] } {
        lappend ::step_seconds route [expr { ([clock milliseconds] - $start) / 1000.0 }]
        break
    }
    set blocking {}
    if { [file readable $work/blocking_nets.txt] } {
        set stream [open $work/blocking_nets.txt]
        set blocking [string trim [read $stream]]
        close $stream
    }
    if { $blocking eq "" || $releases >= 3 } {
        fail "route step failed, no result written"
    }
    incr releases
    foreach name $blocking {
        dict set listed $name 1
    }
    write_list
    set stream [open $work/released_nets.txt a]
    puts $stream [join $blocking "\n"]
    close $stream
    file delete -force $work/blocking_nets.txt
    puts "\[INFO ECO\] release $releases: held nets $blocking routed again"
}

# ======================================================================
# Route, copy and check
# ======================================================================

# A round routes the listed nets that have no wire in the scratch database,
# copies every listed net into the patched database and checks the result
# with the router's DRC.  The router does not check some rules against held
# wiring (corner spacing from a held corner, also to its own min-area
# patches), so each marker that names a listed net becomes a routing
# obstruction, one track pitch wider each round, and its nets are routed again
# from the previous round's scratch database.
set round_in $work/held.odb
for {set round 1} {1} {incr round} {
    if { $round > 1 } {
        set ::env(ECO_ROUND_IN)  $round_in
        set ::env(ECO_ROUND_OUT) $work/routed.odb
        run_step route $openroad -no_init -no_splash -exit \
            $script_dir/eco_route_round.tcl
    }
    run_step splice $openroad -python -no_init -no_splash -exit \
        $script_dir/eco_route_splice.py
    run_step drc env ECO_DRC_IN=$work/result.odb \
        ECO_DRC_REPORT=$work/result_drc.rpt \
        ECO_DRC_WINDOWS=$work/check_windows.txt \
        $openroad -no_init -no_splash -exit $script_dir/eco_route_drc.tcl

    set found {}
    set reroute {}
    set stream [open $work/result_drc.rpt.listed]
    foreach line [split [read $stream] "\n"] {
        if { [llength $line] == 6 } {
            lappend found $line
            lappend reroute {*}[lindex $line 5]
            puts "\[INFO ECO\] round $round marker on [lindex $line 0] at\
                        [lrange $line 1 4] names [lindex $line 5]"
        }
    }
    close $stream
    if { [llength $found] == 0 } {
        break
    }
    if { $round > $rounds } {
        fail "[llength $found] router DRC markers name listed nets after $rounds\
                    repair rounds, see $work/result_drc.rpt, no result written"
    }

    file copy -force $work/result_drc.rpt.listed $work/round_obstructions.txt
    set stream [open $work/round_reroute.txt w]
    puts $stream [join [lsort -unique $reroute] "\n"]
    close $stream
    file rename -force $work/routed.odb $work/routed_previous.odb
    set round_in $work/routed_previous.odb
    set ::env(ECO_ROUND_BLOAT) $round
    puts "\[INFO ECO\] round $round: [llength $found] markers blocked,\
                rerouting [lsort -unique $reroute]"
}

file copy -force $work/result.odb $out

# ======================================================================
# Summary
# ======================================================================

set total 0.0
foreach {step seconds} $step_seconds {
    set total [expr { $total + $seconds }]
}
puts [format "\[INFO ECO\] %-8s %8.1f s, %s threads, %d rounds" \
                total $total $::env(ECO_ROUTE_THREADS) $round]
puts "\[INFO ECO\] [dict size $listed] nets listed, 0 router violations,\
            0 router DRC markers on listed nets, wrote $out"
