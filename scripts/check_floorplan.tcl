# ----------------------------------------------------------------------
# check_floorplan.tcl   Floorplan and scan targets of a placed database
# ----------------------------------------------------------------------

# Run by scripts/check_floorplan.sh, which sets FLOORPLAN_DB and
# FLOW_SETTINGS and reads the verdict on the last line.

set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "PASS  $message"
}

proc finish {} {
    if {$::failures > 0} {
        puts "floorplan check: FAIL ($::failures)"
        exit 1
    }
    puts "floorplan check: PASS"
    exit 0
}

# ======================================================================
# Targets
# ======================================================================

# The core is sized for 54% at the first synthesis, with flops at their
# scan twin's area. Taps, ties and repair buffers add up to 10 points by
# the end of placement, and snapping the outline may take 2 off.
set plan_utilisation  54.0
set least_utilisation 52.0
set most_utilisation  64.0

set plan_aspect      1.4
set aspect_tolerance 0.01

set macro_counts {
    fakeram_256x128 4
    fakeram7_64x256 3
    fakeram_256x64  2
}
set macro_orients {R0 MY}
set macro_channel  10.0
set edge_rows      14.0

set pin_sides {
    north {fill_* vec_*}
    south {pix_* reg_* core_clk cfg_clk core_rst_n cfg_rst_n}
    west  {fabric_in*}
    east  {fabric_out*}
}
set pin_edge_tolerance 0.1

set lowest_layer  M1
set highest_layer M7

set scan_chains 17

# ======================================================================
# Inputs
# ======================================================================

foreach name {FLOORPLAN_DB FLOW_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
        finish
    }
}

set db_path $::env(FLOORPLAN_DB)
if {![file readable $db_path]} {
    fail "cannot read the database $db_path"
    finish
}
if {[catch {read_db $db_path} message]} {
    fail "cannot load $db_path: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_path holds no block"
    finish
}
puts "database $db_path"

set settings {}
foreach path $::env(FLOW_SETTINGS) {
    if {![file readable $path]} {
        fail "cannot read the flow setting file $path"
        continue
    }
    set handle [open $path]
    dict set settings $path [read $handle]
    close $handle
}
if {[dict size $settings] == 0} {
    fail "no flow setting file was read"
    finish
}

set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_um [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set rows [$block getRows]
if {[llength $rows] == 0} {
    fail "the block has no rows"
    finish
}
set row_height [um [[[lindex $rows 0] getSite] getHeight]]

# ======================================================================
# Outline
# ======================================================================

set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {$die_width <= 0 || $die_height <= 0} {
    fail "the die area is empty"
    finish
}
set aspect [expr {$die_width / $die_height}]
set message [format "die %.3f x %.3f um, aspect %.4f (plan %.1f within %.0f%%)" \
    $die_width $die_height $aspect $plan_aspect [expr {100 * $aspect_tolerance}]]
if {abs($aspect / $plan_aspect - 1) > $aspect_tolerance} {
    fail $message
} else {
    pass $message
}

# ======================================================================
# Utilisation
# ======================================================================

set unplaced {}
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $unplaced] > 0} {
    fail "[llength $unplaced] instances are not placed, among them [lrange $unplaced 0 2]"
}

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilisation [expr {100 * $used_area / $core_area}]
set message [format "utilisation %.1f%% of %.0f um2 (plan %.0f%%, %.0f to %.0f%% after placement)" \
    $utilisation $core_area $plan_utilisation $least_utilisation $most_utilisation]
if {$utilisation < $least_utilisation || $utilisation > $most_utilisation} {
    fail $message
} else {
    pass $message
}

# ======================================================================
# Macros
# ======================================================================

set macros {}
set found_counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        dict incr found_counts [[$inst getMaster] getName]
    }
}

dict for {master count} $macro_counts {
    set found [expr {[dict exists $found_counts $master] ? [dict get $found_counts $master] : 0}]
    if {$found != $count} {
        fail "$found $master macros, planned $count"
    } else {
        pass "$found $master macros"
    }
}
foreach master [dict keys $found_counts] {
    if {![dict exists $macro_counts $master]} {
        fail "[dict get $found_counts $master] $master macros, planned none"
    }
}

foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni $macro_orients} {
        fail "$name is placed $orient, not [join $macro_orients { or }]"
    }

    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
        fail "$name reaches outside the core"
        continue
    }

    # A gap under one row holds no cells, so it counts as the core edge.
    foreach side {west south east north} gap [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] \
                                                   [expr {$core_x1 - $x1}] [expr {$core_y1 - $y1}]] {
        if {$gap >= $row_height && $gap < $edge_rows - 1e-3} {
            fail [format "%s leaves %.2f um of rows on its %s side, under %.0f um" $name $gap $side $edge_rows]
        }
    }

    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        set channel [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
        if {$channel < $macro_channel - 1e-3} {
            fail [format "%s and %s are %.2f um apart, under %.0f um" $name [$other getName] $channel $macro_channel]
        }
    }
}
puts [format "INFO  %d macros: orientation, core, %.0f um channels and %.0f um edge rows checked" \
    [llength $macros] $macro_channel $edge_rows]

# ======================================================================
# Supplies
# ======================================================================

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies] > 0} {
    fail "[llength $open_supplies] supply pins are not on a supply net, among them [lrange $open_supplies 0 2]"
} else {
    pass "every supply pin is on a supply net"
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[llength [$net getBTerms]] == 0} {
        fail "supply net [$net getName] has no block pin"
    } else {
        pass "supply net [$net getName] has [llength [$net getBTerms]] block pins"
    }
}

# ======================================================================
# Pins
# ======================================================================

set bottom_level [[$tech findLayer $lowest_layer] getRoutingLevel]
set top_level    [[$tech findLayer $highest_layer] getRoutingLevel]

dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
        set matched 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} {
                continue
            }
            incr matched
            set bpins [$bterm getBPins]
            if {[llength $bpins] == 0} {
                fail "$name has no pin shape"
                continue
            }
            foreach bpin $bpins {
                if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                    fail "$name is not placed"
                    continue
                }
                foreach box [$bpin getBoxes] {
                    lassign [box_um $box] x0 y0 x1 y1
                    set distance [dict create \
                        west  [expr {$x0 - $die_x0}] \
                        east  [expr {$die_x1 - $x1}] \
                        south [expr {$y0 - $die_y0}] \
                        north [expr {$die_y1 - $y1}]]
                    set nearest [lindex [lsort -real -stride 2 -index 1 $distance] 0]
                    if {$nearest ne $side || [dict get $distance $side] > $pin_edge_tolerance} {
                        fail "$name is on the $nearest edge, not the $side edge"
                    }
                    set level [[$box getTechLayer] getRoutingLevel]
                    if {$level < $bottom_level || $level > $top_level} {
                        fail "$name is on [[$box getTechLayer] getName], outside $lowest_layer to $highest_layer"
                    }
                }
            }
        }
        if {$matched == 0} {
            fail "no port matches $pattern"
        } else {
            pass "$pattern on the $side edge, $matched ports"
        }
    }
}

# ======================================================================
# Scan
# ======================================================================

foreach direction {scan_in scan_out} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${direction}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits $bit
        }
    }
    set expected {}
    for {set bit 0} {$bit < $scan_chains} {incr bit} {
        lappend expected $bit
    }
    if {[lsort -integer $bits] ne $expected} {
        fail "$direction has bits [lsort -integer $bits], not 0 to [expr {$scan_chains - 1}]"
    } else {
        pass "$direction\[[expr {$scan_chains - 1}]:0\] present"
    }
}

set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        lappend plain_flops [$inst getName]
    } elseif {[string match SDF* $master_name]} {
        incr scan_flops
    }
}
if {[llength $plain_flops] > 0} {
    fail "[llength $plain_flops] flops have no scan input, among them [lrange $plain_flops 0 2]"
} elseif {$scan_flops == 0} {
    fail "the block has no scan flops"
} else {
    pass "$scan_flops flops, all scan flops"
}

# ======================================================================
# Routing layers in the flow settings
# ======================================================================

# Every layer that a setting names lies in the allowed range, and some
# setting gives the signal layers.
set signal_ranges 0
dict for {path text} $settings {
    set number 0
    set statement ""
    foreach line [split $text "\n"] {
        incr number
        if {$statement eq ""} {
            set first $number
        }
        set code [lindex [split $line "#"] 0]
        if {[string index [string trimright $code] end] eq "\\"} {
            append statement [string range [string trimright $code] 0 end-1] " "
            continue
        }
        set code [string trim "$statement$code"]
        set statement ""
        foreach layer [regexp -all -inline {\mM\d+\M} $code] {
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer eq "NULL"} {
                fail "$path:$first names $layer, which the technology lacks"
                continue
            }
            set level [$tech_layer getRoutingLevel]
            if {$level < $bottom_level || $level > $top_level} {
                fail "$path:$first names $layer, outside $lowest_layer to $highest_layer"
            }
        }
        if {[regexp {set_routing_layers.*-signal\s+\S+} $code] ||
            [regexp {^(export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*\S+} $code]} {
            incr signal_ranges
        }
    }
}
if {$signal_ranges == 0} {
    fail "no flow setting gives the signal routing layers (set_routing_layers -signal or MAX_ROUTING_LAYER)"
} else {
    pass "$signal_ranges signal routing settings, every named layer within $lowest_layer to $highest_layer"
}

finish
