# ----------------------------------------------------------------------
# pins.tcl   Pin groups by interface and edge
# ----------------------------------------------------------------------

set pin_block   [ord::get_db_block]
set pin_regions [[odb::dbStringProperty_find $pin_block pin_regions] getValue]

proc port_names {args} {
    set names {}
    foreach bterm [$::pin_block getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Scan ports may go on any edge.
set_io_pin_constraint -region top:[dict get $pin_regions north] \
    -pin_names [port_names fill_* vec_*]
set_io_pin_constraint -region bottom:[dict get $pin_regions south] \
    -pin_names [port_names pix_* reg_* core_clk cfg_clk core_rst_n cfg_rst_n]
set_io_pin_constraint -region left:[dict get $pin_regions band] \
    -pin_names [port_names fabric_in*]
set_io_pin_constraint -region right:[dict get $pin_regions band] \
    -pin_names [port_names fabric_out*]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks
