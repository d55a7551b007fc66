# ----------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]

open_stage 2_3_scan.odb
set_thread_count $num_cores

# The scan enable and the scan-in tie (scan.tcl) reach every scan flop
# and clock gate: 27,657 SE and SI pins on the 2.0 netlist. Both nets are
# held at 0 in func mode, the placer's wire model skips them as SCAN
# nets, and the place stage buffers scan_en. The timing-driven resizer
# inside global_placement still times and repairs them: on 1.1's netlist
# (22,365 such pins) its first design repair took 1,055 of the stage's
# 2,631 s, and 50 s with the pins off the nets (run record r28,
# section 5). The pins are therefore taken off both nets here and joined
# again before the database is written, and every pin is counted back.
# On the 2.0 netlist (run r31) the stage took 1,128 s against r29's
# 2,957 s. Placed setup read -48.7 ps against -35.2 ps, and after the
# clock tree's repair +8.2 ps against +8.6 ps.
# SE and SI pins of the block that are on no net
proc open_scan_pins {block} {
    set count 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getName] in {SE SI} && [$term getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}
proc detach_scan_pins {block} {
    set ::open_scan_pins_before [open_scan_pins $block]
    set detached {}
    foreach {name pins} {scan_en {SE} scan_si_tie {SI}} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "gpl: no net $name in the scan netlist"
        }
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] in $pins} {
                lappend detached [list $name [[$term getInst] getName] [[$term getMTerm] getName]]
                $term disconnect
            }
        }
    }
    if {[llength $detached] == 0} {
        error "gpl: no SE or SI pin found on scan_en and scan_si_tie"
    }
    puts "gpl: [llength $detached] scan enable and scan-in pins taken off their nets"
    return $detached
}
proc attach_scan_pins {block detached} {
    foreach entry $detached {
        lassign $entry name inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "gpl: scan flop or gate $inst_name went away during placement"
        }
        [$inst findITerm $pin] connect [$block findNet $name]
    }
    set open [open_scan_pins $block]
    if {$open != $::open_scan_pins_before} {
        error "gpl: $open SE or SI pins on no net after joining, $::open_scan_pins_before before"
    }
    puts "gpl: [llength $detached] scan enable and scan-in pins joined again, $open on no net"
}
set scan_pins [detach_scan_pins [ord::get_db_block]]

# The pass-through stages first, by bit, in their fences (pass_stages.tcl)
source [file join [file dirname [info script]] pass_stages.tcl]
set pass_state [pass_place_stages [ord::get_db_block]]

# Routing estimates for the routability-driven run
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set density 0.60

# Cells first, then pins against the cells, then the timing-driven run
global_placement -skip_io -density $density

source [file join [file dirname [info script]] pins.tcl]

# GPL_MODE = quick (CI only): the checks that CI runs on this database
# (early sign-off, floorplan, fences) read the floorplan, the pins, the
# fences and the taps, which are placed as above, and need only legal
# positions for the cells, not timing-driven ones.
if {[info exists ::env(GPL_MODE)] && $::env(GPL_MODE) eq "quick"} {
    puts "gpl: quick placement for CI, without the timing-driven and routability-driven runs"
    global_placement -density $density
} else {
    global_placement -timing_driven -routability_driven -density $density
}

pass_release [ord::get_db_block] $pass_state
attach_scan_pins [ord::get_db_block] $scan_pins

# Buffers kept from the timing-driven runs need their supply pins joined.
global_connect

write_db $flow_dir/3_1_gpl.odb
