# ----------------------------------------------------------------------
# cts.tcl   Clock trees, timing repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

# The tree builder stops on its dummy loads (CTS-0118) with two corners
# loaded, so the tree and setup repair see the slow corner alone and hold
# is repaired at both in cts_hold.tcl.
set ::env(FLOW_CORNERS) slow
open_stage 3_place.odb
set_thread_count $num_cores

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ======================================================================
# Clock gates
# ======================================================================

# The RTL instantiates the smallest clock gate, which drives a branch of
# up to 64 registers, or an SRAM clock pin, slowly and unevenly. Every
# gate is sized up before the tree is built, so that the builder balances
# through one strong stage of known delay.
foreach gate [get_cells -filter "ref_name =~ ICGx1_*" *] {
    replace_cell $gate ICGx4_ASAP7_75t_L
}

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
# Gated branches
# ======================================================================

# The gated branches are brought to the mean register arrival, so that
# the skew between them comes from the tree and not from the balancer's
# model. A branch more than 15 ps early gets a 20 to 25 ps buffer ahead
# of its gate, for at most three rounds.
prune_delay_buffers
pad_early_gates 15.0 BUFx4_ASAP7_75t_L 3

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

# The new wire adds its own delay, so the choice is made a second time
# from the arrivals with the gate on its new net. The register mean is
# taken once, before the first move: recomputed for the second pass it
# moved by 7 ps, and the choice within the 10 ps window then left the
# SRAMs from 21 ps early to 24 ps late.
proc move_sram_gates {register_mean} {
    set taps [tree_taps]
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
        lassign [move_gate $gate_clock $target $taps $::arrival_window] net distance
        puts [format "cts: %-48s lead %6.1f ps, gate on %s, %.0f um away" \
            [get_full_name $sram] $lead $net $distance]
        incr moved
    }
    if {$moved == 0} {
        error "cts: no SRAM clock gate found"
    }
    estimate_parasitics -placement
}

set register_mean [register_mean]
move_sram_gates $register_mean
move_sram_gates $register_mean

# ======================================================================
# Registers above the leaves
# ======================================================================

# The tree builder hung the port register u_render.pixel_room on a net
# that drives five leaf buffers, so it was clocked a leaf stage early:
# 50.8 ps before the mean register on r14e's tree (placement estimate),
# and 55.1 ps at sign-off in r17, past the port skew window of 47.1 ps.
# Any register so hung is moved to a leaf net near it whose buffer arrives
# within the window above of the mean register arrival. On r14e's tree
# that moved the one register, 24 um, to 11.3 ps before the mean.
puts "cts: [move_stray_registers $register_mean] registers moved off upper tree nets"

# Registers below a gate hung on a far leaf of it by the tree builder's
# equal-count split (see regroup_gated_leaves) go to its nearest leaf. On
# r19's tree that moved 107 registers and took the worst register clock
# slew on placement estimates at SS from 103.6 to 78.8 ps (u_column_slot:
# 92.4 to 49.2 ps); the register arrivals' 1st to 99th percentile stayed
# 420.7 to 460.6 ps.
puts "cts: [regroup_gated_leaves 20.0] registers moved to a nearer leaf of their gate"

detailed_placement

# ======================================================================
# Timing repair
# ======================================================================

# The port budgets count from the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The scan ports are freed for the repair, as in placement, so that the shift
# paths from one flop to the next get their hold buffers too.
unset_case_analysis [get_ports {scan_en scan_in*}]

# Without buffer removal: on r27's placement (1.1) the repair spent 338
# of its 407 s removing and inserting the same buffers at one endpoint
# (u_refine lane 2, stage 1), and from a checkpoint it reached the same
# slack (+5.2 ps) with -skip_buffer_removal in 35 s against 286 s (run
# record r28, section 5). On the 2.0 placement of run r31 the stage took
# 882 s against r29's 1,156 s, at +8.2 ps of setup against +8.6 ps.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $flow_dir/4_1_cts.odb
