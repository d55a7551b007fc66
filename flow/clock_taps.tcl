# ----------------------------------------------------------------------
# clock_taps.tcl   Clock gates moved to other core_clk tree nets
# ----------------------------------------------------------------------

# The late arrival, which is the slow corner's where both are loaded
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc lib_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "clock taps: [get_full_name $cell] has no pin $name"
}

proc location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean register arrival on core_clk
proc register_mean {} {
    set times {}
    foreach pin [get_pins */CLK] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        if {[get_full_name [get_property $pin clocks]] ne "core_clk"} {
            continue
        }
        lappend times [arrival $pin]
    }
    if {[llength $times] == 0} {
        error "clock taps: no core_clk flops found"
    }
    return [mean $times]
}

# Tree nets between the core_clk port and the first clock gates, and
# the buffer outputs on them with their arrivals
proc tree_taps {} {
    set ungated [dict create]
    set pending [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set ungated [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $ungated [$output getName]]} {
                lappend pending $output
            }
        }
    }

    set taps {}
    foreach pin [get_pins {clkbuf_*/Y delaybuf_*/Y}] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[dict exists $ungated [[$iterm getNet] getName]]} {
            lappend taps [list [arrival $pin] $iterm]
        }
    }
    if {[llength $taps] == 0} {
        error "clock taps: no buffer found on the ungated core_clk tree"
    }
    return $taps
}

# Connects a gate's clock pin to the nearest tap whose arrival lies
# within the window of the target, or to the one nearest in time.
proc move_gate {gate_clock target taps window} {
    set gate_iterm [sta::sta_to_db_pin $gate_clock]
    lassign [location $gate_iterm] gate_x gate_y
    set best ""
    set best_cost 1e30
    set best_distance 0.0
    foreach tap $taps {
        lassign $tap time iterm
        lassign [location $iterm] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        set miss [expr {abs($time - $target)}]
        set cost [expr {$miss > $window ? 1e6 + $miss : $distance}]
        if {$cost < $best_cost} {
            set best $iterm
            set best_cost $cost
            set best_distance $distance
        }
    }
    if {$best_cost >= 1e6} {
        puts "clock taps: no tree net within $window ps for [get_full_name $gate_clock], nearest in time used"
    }
    $gate_iterm disconnect
    $gate_iterm connect [$best getNet]
    return [list [[$best getNet] getName] $best_distance]
}

# Register clock pins in the tree below a gate's output
proc gate_sinks {gate} {
    set sinks {}
    set pending [list [lib_pin $gate GCLK]]
    while {[llength $pending] > 0} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                lappend sinks $load
            } elseif {[string match BUF* $master]} {
                lappend pending [lib_pin $cell Y]
            }
        }
    }
    return $sinks
}
