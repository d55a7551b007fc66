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
    $work/blocking_nets.txt $work/released_nets.txt $work/new_markers.txt \
    $work/routed_previous.odb $work/round_obstructions.txt $work/round_reroute.txt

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

# A new cell can land with a pin under a held wire, which only moving that
# wire clears (r23: a short on M2 between a new cone net and u_regs._013_).
# The held nets that a leftover router violation names are released, routed
# with the listed ones, and the route starts again, at most three times.
# The first round holds every other wire first (hold 1); later rounds start
# from the previous round's scratch database and log their releases.
proc route_with_releases { hold input {reroute_log ""} } {
    global openroad script_dir work releases
    while {1} {
        if { $hold } {
            run_step hold $openroad -python -no_init -no_splash -exit \
                $script_dir/eco_route_hold.py
        }
        set ::env(ECO_ROUND_IN)  $input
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
        if { $reroute_log ne "" } {
            set stream [open $reroute_log a]
            puts $stream [join $blocking "\n"]
            close $stream
        }
        release $blocking "release $releases: held nets in the way of the route"
        file delete -force $work/blocking_nets.txt
    }
}

# The router's DRC (check_drc) also reports markers on 1.0's router-clean,
# signed-off route (most on the lines of its own check tiles, about 4 um
# apart), so the result is compared with the same check on the patched
# database in the same windows: only markers absent there are new.
# The router does not check corner spacing between a routed wire and a held
# one: r24 left 14 such markers on M2 and M3 after a route with no router
# violation, and the flow's KLayout deck flags the same places (M2.S.6,
# M3.S.6). Every round after the first starts from the previous round's
# scratch database and routes again only the nets of the new markers that
# name a held net. On M1 and M2, where new wires reach their pins, and
# where the marker names no routed net, the held net is released and routed
# too; otherwise the marker's box
# becomes an obstruction in the scratch database from then on, so that the
# rerouted wire keeps away from the held corner. Rounds that routed every
# listed net again from the start found new markers as fast as they
# cleared them (r24, r25), as did obstructions grown by a track pitch at M2
# pins (r23: shorts).

set releases 0
set windows_checked ""
route_with_releases 1 $work/held.odb
for {set round 1} {1} {incr round} {
    if { $round > 1 } {
        route_with_releases 0 $work/routed_previous.odb $work/round_reroute.txt
    }
    run_step splice $openroad -python -no_init -no_splash -exit \
        $script_dir/eco_route_splice.py

    # The baseline is checked again only when the windows changed
    set stream [open $work/check_windows.txt]
    set windows [read $stream]
    close $stream
    if { $windows ne $windows_checked } {
        run_step baseline env ECO_DRC_IN=$::env(ECO_ROUTE_IN) \
            ECO_DRC_REPORT=$work/start_drc.rpt \
            ECO_DRC_WINDOWS=$work/check_windows.txt \
            $openroad -no_init -no_splash -exit $script_dir/eco_route_drc.tcl
        set windows_checked $windows
    }
    run_step drc env ECO_DRC_IN=$work/result.odb \
        ECO_DRC_REPORT=$work/result_drc.rpt \
        ECO_DRC_WINDOWS=$work/check_windows.txt \
        ECO_DRC_BASELINE=$work/start_drc.rpt \
        $openroad -no_init -no_splash -exit $script_dir/eco_route_drc.tcl

    set found {}
    set reroute {}
    set freed {}
    set obstructions {}
    set stream [open $work/result_drc.rpt.new]
    foreach line [split [read $stream] "\n"] {
        if { [llength $line] != 8 } {
            continue
        }
        lappend found $line
        set held {}
        set routed {}
        foreach pair [lindex $line 7] {
            switch [lindex $pair 1] {
                signal - clock { lappend held [lindex $pair 0] }
                listed         { lappend routed [lindex $pair 0] }
            }
        }
        puts "\[INFO ECO\] round $round new marker [lindex $line 0] on [lindex $line 1] at\
                    [lrange $line 2 5] ([lindex $line 6]) names [lindex $line 7]"
        if { [llength $held] == 0 } {
            continue
        }
        lappend reroute {*}$routed
        if { [lindex $line 1] in {M1 M2} || [llength $routed] == 0 } {
            lappend freed {*}$held
        } else {
            lappend obstructions [lrange $line 1 5]
        }
    }
    close $stream
    set freed [lsort -unique $freed]
    set reroute [lsort -unique [concat $reroute $freed]]
    if { [llength $reroute] == 0 || $round > $rounds } {
        break
    }
    if { [llength $freed] > 0 } {
        release $freed "round $round: held nets named by new markers on M1 or M2"
    }
    # The scratch database keeps earlier rounds' obstructions
    set stream [open $work/round_obstructions.txt w]
    foreach box $obstructions {
        puts $stream $box
    }
    close $stream
    set stream [open $work/round_reroute.txt w]
    puts $stream [join $reroute "\n"]
    close $stream
    file rename -force $work/routed.odb $work/routed_previous.odb
    puts "\[INFO ECO\] round $round: [llength $obstructions] obstructions, routing again\
                $reroute"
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
