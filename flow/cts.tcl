# ----------------------------------------------------------------------
# cts.tcl   Clock trees, timing repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]

open_stage 3_place.odb
set_thread_count $num_cores

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ======================================================================
# Clock trees
# ======================================================================

# LVT buffers, as for the flops. Clock wires are estimated on M5 (set
# with the constraints).
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ======================================================================
# SRAM clock gates
# ======================================================================

# The tree builder balances the SRAM clock gates like the others, which
# leaves the SRAMs only about 20 ps ahead of the registers. Each SRAM
# gate is moved to the nearest ungated tree net whose arrival puts its
# SRAM 60 ps ahead of the mean register arrival, so that the 50 ps input
# hold of the macros is mostly met without buffers.
set sram_lead      60.0
set arrival_window 10.0

proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc lib_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no pin $name"
}

proc location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Mean register arrival on core_clk
set flop_times {}
foreach pin [get_pins */CLK] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    if {[get_full_name [get_property $pin clocks]] ne "core_clk"} {
        continue
    }
    lappend flop_times [arrival $pin]
}
if {[llength $flop_times] == 0} {
    error "cts: no core_clk flops found"
}
set register_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]

# Tree nets between the core_clk port and the first clock gates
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

# The new wire adds its own delay, so the choice is made a second time
# from the arrivals with the gate on its new net.
proc move_sram_gates {ungated register_mean} {
    set taps {}
    foreach pin [get_pins {clkbuf_*/Y delaybuf_*/Y}] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[dict exists $ungated [[$iterm getNet] getName]]} {
            lappend taps [list [arrival $pin] $iterm]
        }
    }

    set moved 0
    foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
        set sram_clock [lib_pin $sram clk]
        set gate_output [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
        set gate [get_cells -of_objects $gate_output]
        if {![string match ICG* [get_property $gate ref_name]]} {
            error "cts: [get_full_name $sram] is not clocked through its own clock gate"
        }
        set gate_clock [lib_pin $gate CLK]
        set lead [expr {$register_mean - [arrival $sram_clock]}]
        set target [expr {[arrival $gate_clock] + $lead - $::sram_lead}]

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
            set cost [expr {$miss > $::arrival_window ? 1e6 + $miss : $distance}]
            if {$cost < $best_cost} {
                set best $iterm
                set best_cost $cost
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "cts: no tree net found for the clock gate of [get_full_name $sram]"
        }
        if {$best_cost >= 1e6} {
            puts "cts: no tree net within $::arrival_window ps for [get_full_name $sram], nearest in time used"
        }
        $gate_iterm disconnect
        $gate_iterm connect [$best getNet]
        puts [format "cts: %-48s lead %6.1f ps, gate on %s, %.0f um away" \
            [get_full_name $sram] $lead [[$best getNet] getName] $best_distance]
        incr moved
    }
    if {$moved == 0} {
        error "cts: no SRAM clock gate found"
    }
    estimate_parasitics -placement
}

move_sram_gates $ungated $register_mean
move_sram_gates $ungated $register_mean

detailed_placement

# ======================================================================
# Timing repair
# ======================================================================

# The port budgets count from the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# scan_en is freed for the repair, as in placement, so that the shift
# paths from one flop to the next get their hold buffers too.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/4_cts.odb
