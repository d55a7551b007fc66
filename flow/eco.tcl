# ----------------------------------------------------------------------
# eco.tcl   Timing and electrical repair on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_figures.tcl]
source [file join [file dirname [info script]] eco_vt.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage 5_route.odb
set_thread_count $num_cores
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ======================================================================
# Parasitics
# ======================================================================

# The SPEF is extracted from 5_route.odb in a session of its own, because
# an extraction in this one would drop the router's patches from the
# database written at the end. ASAP7 has one set of RC rules, so the one
# file serves both corners.
set spef $flow_dir/5_route.spef
if {![file readable $spef]} {
    error "eco: no SPEF $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# The SDC sets the port budgets at the mean register arrival, which it
# reads when it is loaded, so it is read again over the extracted wires.
# Read before them (by open_stage), r20's routed database gave the scan
# ports a reference register 6.7 ps early at FF, and hold from scan_in[6]
# read -7.9 ps here against sign-off's -1.2 ps; read again, -1.2 ps.
read_constraints

# ======================================================================
# Figures before
# ======================================================================

# The router's markers are kept with the database, and written out in
# the form of its own report.
set markers $reports/5_3_eco_route_markers.rpt
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    error "eco: 5_route.odb holds no markers of the detailed router"
}
$category writeTR $markers

# ======================================================================
# What misses
# ======================================================================

# Each repair runs only where its class misses on the routed database,
# since any change opens nets and the block is then routed again (about
# two hours). In r18 the hold repair, run with a margin of 8 ps while
# hold was met (+1.6 ps), added 97 hold cells and opened 489 nets.
# Figures of the database as it stands, printed under the title, and the
# misses read from them into setup_miss, hold_miss, electrical_miss and
# marker_miss.
proc read_misses {title} {
    set lines [timing_figures]
    lappend lines [figure_line router_markers [router_violations $::markers]]
    puts "eco: $title\n[join $lines \n]"
    set figures [dict create]
    foreach line $lines {
        dict set figures {*}$line
    }
    set ::setup_miss [expr {[dict get $figures setup_wns_ss] < 0 || [dict get $figures setup_wns_ss_scan] < 0}]
    set ::hold_miss [expr {[dict get $figures hold_wns_ff] < 0 || [dict get $figures hold_wns_ss] < 0
                           || [dict get $figures hold_wns_ff_scan] < 0}]
    set ::electrical_miss [expr {[dict get $figures max_slew_pins] > 0 || [dict get $figures max_cap_pins] > 0}]
    set ::marker_miss [expr {[dict get $figures router_markers] > 0}]
    puts "eco: misses: setup $::setup_miss, hold $::hold_miss, slew or cap $::electrical_miss, router $::marker_miss"
    return $lines
}
set before [read_misses before]

proc write_record {before resized added open_nets start} {
    set record [open $::env(REPORTS_DIR)/5_3_eco_before.txt w]
    puts $record [join $before \n]
    puts $record [figure_line cells_vt_slew $::vt_slew_cells]
    puts $record [figure_line cells_vt_setup $::vt_setup_cells]
    puts $record [figure_line cells_vt_hold $::vt_hold_cells]
    puts $record [figure_line cells_resized $resized]
    dict for {master count} $added {
        puts $record [figure_line added_$master $count]
    }
    puts $record [figure_line nets_rerouted $open_nets]
    puts $record [figure_line repair_seconds [expr {[clock seconds] - $start}]]
    close $record
}

# Slew, setup and hold are first repaired by threshold-voltage swaps,
# which keep the route (eco_vt.tcl): the drivers of pins over the slew
# limit, setup to a margin of 3 ps, hold to the margin of the repair
# below. Only what then still misses is repaired by the resizer.
set vt_slew_cells 0
set vt_setup_cells 0
set vt_hold_cells 0
if {$setup_miss || $hold_miss || $electrical_miss} {
    if {$electrical_miss} {
        set vt_slew_cells [dict size [swap_vt_slew 2]]
    }
    if {$setup_miss || [worst_slack -max -corner slow] < 0} {
        set vt_setup_cells [dict size [revert_vt_hold [swap_vt_setup 3.0 4]]]
    }
    if {$hold_miss || [worst_slack -min -corner fast] < 0 || [worst_slack -min -corner slow] < 0} {
        # With the scan ports free, so that the shift paths count too
        unset_case_analysis [get_ports {scan_en scan_in*}]
        set vt_hold_cells [dict size [swap_vt_hold 3.0 3.0 4]]
        set_case_analysis 0 [get_ports {scan_en scan_in*}]
    }
    read_misses "after $vt_slew_cells slew, $vt_setup_cells setup and $vt_hold_cells hold threshold swaps"
}

# Nothing misses: the routed database is passed on with at most its
# threshold swaps, and the eco route keeps its wires.
if {!$setup_miss && !$hold_miss && !$electrical_miss && !$marker_miss} {
    puts "eco: nothing misses, no repair that moves a pin"
    write_db $flow_dir/5_3_eco_repair.odb
    write_record $before 0 [dict create] 0 $start
    exit
}

# ======================================================================
# Repair
# ======================================================================

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Masters and places before the repair, to find what it changed
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set terminals [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set terminals [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
    }
}

# Global routing state for the incremental routes below, with the
# adjustments of the global route stage. No congestion report is asked
# for here, because the router keeps the file name beyond the command and
# the incremental routes of the repair then wrote their report to a file
# named after a later command line.
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6    0.15
set_global_routing_layer_adjustment M7    0.25
# The worst 10% of nets resistance-aware, as in the global route stage
set grt_args {-critical_nets_percentage 10 -resistance_aware}
global_route {*}$grt_args

global_route -start_incremental

# The routed nets have no global routes. The resizer stops when it builds
# a buffer tree on one (RSZ-0074) or joins two of them after removing a
# buffer (GRT-0703). Slew, cap and fanout are therefore repaired on
# Steiner trees, and setup without new or removed buffers. The nets
# changed are timed on placement estimates until the repair of setup,
# then on global routes.
est::set_parasitics_src placement
# The margin, as in the placement and global route stages, allows for
# the route after the repair: in r17, 58 pins were over the 280 ps limit
# after the eco route, against 111 before the repair.
if {$electrical_miss} {
    repair_design -slew_margin 10 -verbose
}
if {$setup_miss} {
    repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal -verbose
}

# The scan ports are freed for hold, so that the shift paths get buffers
# too.
# The margin of 3 ps is the spread between the fast-corner hold here and
# sign-off's in r18 (+1.6 against +2.7 ps).
if {$hold_miss} {
    unset_case_analysis [get_ports {scan_en scan_in*}]
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin 3 -verbose
    set_dont_use [get_lib_cells $hold_delay_cells]
    set_case_analysis 0 [get_ports {scan_en scan_in*}]
}

# ======================================================================
# Legalisation
# ======================================================================

set added [dict create]
set resized 0
set movable [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        dict incr added $master
        dict set movable $name 1
    } elseif {[dict get $masters $name] ne $master} {
        incr resized
        dict set movable $name 1
    }
}

# Every cell the repair neither added nor resized is locked, so that
# legalisation moves only those.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental {*}$grt_args -congestion_report_file $reports/5_3_eco_congestion_repair.rpt

# ======================================================================
# Nets to route again
# ======================================================================

# A net is routed again when a cell on it was added, resized or moved,
# or when its pins changed.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
            && [dict get $places $name] eq [$inst getLocation]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $terminals $name]
            || [dict get $terminals $name] ne [lsort [lmap term [$net getITerms] {$term getName}]]} {
        dict set changed $name 1
    }
}

# The router's last markers of 5_route.odb (shorts and spacing in the
# search core) are cleared by routing their nets again.
set file [open $markers]
set marked [dict create]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: marker source $name is no net"
        }
        if {![$net isSpecial]} {
            dict set marked [$net getName] 1
        }
    }
}
close $file

puts "eco: [dict size $changed] nets changed by the repair, [dict size $marked] nets in router markers"
foreach name [lsort -unique [concat [dict keys $changed] [dict keys $marked]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name has gone"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The incremental global route has already removed the wires of most
# changed nets, so the nets left to route are counted here.
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr open_nets
    }
}
puts "eco: $open_nets nets left for the detailed router"

write_db $flow_dir/5_3_eco_repair.odb

# ======================================================================
# Record
# ======================================================================

write_record $before $resized $added $open_nets $start
