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
set rounds     6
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
    $work/blocking_nets.txt $work/released_nets.txt $work/new_markers.txt

# The steps read the working list, which grows by the held nets released
set ::env(ECO_ROUTE_NETS) $work/route_nets.txt
proc write_list {} {
    set stream [open $::env(ECO_ROUTE_NETS) w]
    puts $stream [join [lsort [dict keys $::listed]] "\n"]
    close $stream
}
write_list

# ======================================================================
# Hold, route, copy and check
# ======================================================================

# A new cell can land with a pin under a held wire, which only moving that
# wire clears (r23: a short on M2 between a new cone net and u_regs._013_).
# The held nets that a leftover router violation names are released, routed
# with the listed ones, and the route starts again, at most three times.
proc hold_and_route {} {
    global openroad script_dir work listed releases
    while {1} {
        run_step hold $openroad -python -no_init -no_splash -exit \
            $script_dir/eco_route_hold.py
        set ::env(ECO_ROUND_IN)  $work/held.odb
        set ::env(ECO_ROUND_OUT) $work/routed.odb
        set start [clock milliseconds]
        if { ![catch { exec $openroad -no_init -no_splash -exit \
                           $script_dir/eco_route_round.tcl >@ stdout 2>@ stderr }] } {
            lappend ::step_seconds route [expr { ([clock milliseconds] - $start) / 1000.0 }]
            return
        }
        set blocking {}
        if { [file readable $work/blocking_nets.txt] } {
            set stream [open $work/blocking_nets.txt]
            # One name a line; read as a Tcl list, escaped brackets would
            # lose their backslashes
            set blocking [split [string trim [read $stream]] "\n"]
            close $stream
        }
        if { $blocking eq "" || $releases >= 3 } {
            fail "route step failed, no result written"
        }
        incr releases
        release $blocking "release $releases: held nets in the way of the route"
        file delete -force $work/blocking_nets.txt
    }
}

proc release { names reason } {
    foreach name $names {
        dict set ::listed $name 1
    }
    write_list
    set stream [open $::work/released_nets.txt a]
    puts $stream [join $names "\n"]
    close $stream
    puts "\[INFO ECO\] $reason: [lsort -unique $names] routed again"
}

# The router's DRC (check_drc) also reports markers on 1.0's router-clean,
# signed-off route (most on the lines of its own check tiles, about 4 um
# apart), so the result is compared with the same check on the patched
# database in the same windows: only markers absent there are new.
# The router does not check corner spacing between a routed wire and a held
# one (r24: 14 corner-spacing markers between new and held wires after a
# route with no router violation), so a held net that a new marker names
# is released and the route starts again, until no new marker names a held
# net or after ECO_ROUTE_REPAIR_ROUNDS rounds. Clock nets are released too:
# [frozen] clock_tree holds the tree's cells, places and sinks, not its
# wires, and sign-off times the rerouted wire. Obstructions at the markers,
# as tried in r23, left shorts at pins on M2 and are not used.
set releases 0
for {set round 1} {1} {incr round} {
    hold_and_route
    run_step splice $openroad -python -no_init -no_splash -exit \
        $script_dir/eco_route_splice.py
    run_step baseline env ECO_DRC_IN=$::env(ECO_ROUTE_IN) \
        ECO_DRC_REPORT=$work/start_drc.rpt \
        ECO_DRC_WINDOWS=$work/check_windows.txt \
        $openroad -no_init -no_splash -exit $script_dir/eco_route_drc.tcl
    run_step drc env ECO_DRC_IN=$work/result.odb \
        ECO_DRC_REPORT=$work/result_drc.rpt \
        ECO_DRC_WINDOWS=$work/check_windows.txt \
        ECO_DRC_BASELINE=$work/start_drc.rpt \
        $openroad -no_init -no_splash -exit $script_dir/eco_route_drc.tcl

    set found {}
    set held {}
    set stream [open $work/result_drc.rpt.new]
    foreach line [split [read $stream] "\n"] {
        if { [llength $line] != 8 } {
            continue
        }
        lappend found $line
        foreach pair [lindex $line 7] {
            if { [lindex $pair 1] in {signal clock} } {
                lappend held [lindex $pair 0]
            }
        }
        puts "\[INFO ECO\] round $round new marker [lindex $line 0] on [lindex $line 1] at\
                    [lrange $line 2 5] ([lindex $line 6]) names [lindex $line 7]"
    }
    close $stream
    if { [llength $found] == 0 || [llength $held] == 0 || $round > $rounds } {
        break
    }
    release [lsort -unique $held] "round $round: held nets named by new markers"
}

# A new marker that names a held or supply net is a rule between a new wire
# and one that the router took as fixed, and stops the run, as does a short
# or a marker of a type that the baseline lacks. New markers between routed
# nets alone are of kinds that the router also left on 1.0's route; they
# are listed in new_markers.txt.
file copy -force $work/result_drc.rpt.new $work/new_markers.txt
set stopping {}
foreach line $found {
    set classes [lsort -unique [lmap pair [lindex $line 7] { lindex $pair 1 }]]
    if { [lindex $line 6] eq "unknown" || [llength [lsearch -all -not -inline $classes listed]] > 0 } {
        lappend stopping $line
    }
}
if { [llength $stopping] > 0 } {
    fail "[llength $stopping] new router DRC markers name a held or supply net,\
                are shorts or of a type that the check of the patched database\
                lacks, see $work/new_markers.txt, no result written"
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
puts "\[INFO ECO\] [dict size $listed] nets listed, $releases + [expr { $round - 1 }]\
            releases, 0 router violations, [llength $found] new router DRC markers\
            between routed nets of kinds that the baseline holds, wrote $out"
