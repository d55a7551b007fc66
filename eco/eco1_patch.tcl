# ----------------------------------------------------------------------
# eco1_patch.tcl   Copy the changed cones into the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow platform.tcl]

set start [clock seconds]
set ::clock_tree_built 1
read_db $::env(ECO1_START)
read_views
read_constraints
set_thread_count $num_cores
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

source $::env(ECO1_CONES)

# ======================================================================
# Names
# ======================================================================

# Registers keep their names from synthesis except for the flop kind
# that Yosys appends, which can differ between the two netlists.
proc base_name {name} {
    set name [string map {\\ {}} $name]
    regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} name
    return $name
}

set by_base [dict create]
foreach inst [$block getInsts] {
    dict set by_base [base_name [$inst getName]] $inst
}

proc find_base {name} {
    if {![dict exists $::by_base $name]} {
        error "eco1: no instance $name in the start database"
    }
    return [dict get $::by_base $name]
}

set touched_nets [dict create]
proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

# New cells and nets take their unit's name with an eco1 prefix
set new_nets [dict create]
proc resolve {reference unit} {
    lassign $reference kind name pin
    switch -- $kind {
        net {
            if {![dict exists $::new_nets $name]} {
                set net [odb::dbNet_create $::block $unit.eco1_$name]
                if {$net eq "NULL"} {
                    error "eco1: cannot create net $unit.eco1_$name"
                }
                dict set ::new_nets $name $net
            }
            return [dict get $::new_nets $name]
        }
        cell {
            set term [[find_base $name] findITerm $pin]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                error "eco1: $name/$pin is on no net"
            }
            return [$term getNet]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco1: no port $name"
            }
            # An input port is read behind its port buffer
            set net [$bterm getNet]
            set sinks [$net getITerms]
            if {[llength $sinks] == 1} {
                set buffer [[lindex $sinks 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        default {
            error "eco1: a cone reads $kind $name, which the patch does not carry"
        }
    }
}

# ======================================================================
# New cones
# ======================================================================

set added {}
set index 0
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set unit [lindex [split $name .] 0]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $unit.eco1_cell$index]
    incr index
    foreach pin_entry $pins {
        lassign $pin_entry pin reference
        set net [resolve $reference $unit]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
}

# Each changed register input moves to its new cone
set old_nets {}
foreach entry $eco_endpoints {
    lassign $entry name pin reference
    if {$name eq "port"} {
        error "eco1: output port $pin changed, which the patch does not carry"
    }
    set term [[find_base $name] findITerm $pin]
    set old_net [$term getNet]
    if {$old_net ne "NULL"} {
        touch $old_net
        lappend old_nets [$old_net getName]
        $term disconnect
    }
    set unit [lindex [split $name .] 0]
    set net [resolve $reference $unit]
    $term connect $net
    touch $net
}
global_connect

# ======================================================================
# Dead gates
# ======================================================================

# A gate goes when none of its outputs is read. Registers, clock gates,
# macros and port buffers never do.
proc is_read {net} {
    if {[$net getBTermCount] > 0} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [is_read $net]} {
        continue
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|fakeram|TIE)} $master_name]} {
            continue
        }
        set dead 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [is_read [$output getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                touch [$input getNet]
                lappend queue [[$input getNet] getName]
            }
        }
        lappend removed [list [$inst getName] $master_name]
        odb::dbInst_destroy $inst
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# ======================================================================
# Placement
# ======================================================================

# Each new cell starts at the mean of the placed pins that it reaches,
# new cells after their neighbours, and the detailed placer then
# legalises the new cells alone.
proc placed_pins {inst} {
    set points {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lappend points [$neighbour getLocation]
            }
        }
    }
    return $points
}

set pending $added
for {set round 0} {$round < 20 && [llength $pending] > 0} {incr round} {
    set left {}
    foreach inst $pending {
        set points [placed_pins $inst]
        if {[llength $points] == 0} {
            lappend left $inst
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set count [llength $points]
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending] > 0} {
    error "eco1: [llength $pending] new cells reach no placed pin"
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ======================================================================
# Nets to route
# ======================================================================

# Every net that gained or lost a pin loses its wire and is routed again
set route_list {}
dict for {name _} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    lappend route_list $name
}

set handle [open $::env(ECO1_NETS) w]
puts $handle [join [lsort $route_list] \n]
close $handle

write_db $::env(ECO1_PATCHED)

# ======================================================================
# Record
# ======================================================================

set record [open $reports/eco1_patch.txt w]
puts $record [format "%-28s %s" endpoints_changed [llength $eco_endpoints]]
puts $record [format "%-28s %s" cells_added [llength $added]]
puts $record [format "%-28s %s" cells_removed [llength $removed]]
puts $record [format "%-28s %s" nets_to_route [llength $route_list]]
puts $record [format "%-28s %s" patch_seconds [expr {[clock seconds] - $start}]]
puts $record ""
foreach inst $added {
    set location [$inst getLocation]
    puts $record [format "added    %-36s %-24s %s" [$inst getName] [[$inst getMaster] getName] $location]
}
foreach entry $removed {
    puts $record [format "removed  %-36s %s" {*}$entry]
}
foreach name [lsort $route_list] {
    puts $record "net      $name"
}
close $record
puts "eco1: [llength $added] cells added, [llength $removed] removed, [llength $route_list] nets to route"
