# ----------------------------------------------------------------------
# views_abstract.tcl   Abstract LEF, netlist and hand-off SDC
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database $flow_dir/6_final.odb
if {[info exists ::env(VIEWS_DB)] && $::env(VIEWS_DB) ne ""} {
    set database $::env(VIEWS_DB)
}
set views_dir [file normalize [file join [file dirname [info script]] .. build views]]
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
    set views_dir $::env(VIEWS_DIR)
}
if {![file readable $database]} {
    error "views: cannot read $database"
}
file mkdir $views_dir

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "views: $database holds no block"
}
set_thread_count $num_cores

# ======================================================================
# Abstract LEF
# ======================================================================

# The supply pins are the M7 straps of the grid, as stored with the
# block's terminals.
write_abstract_lef -bloat_occupied_layers $views_dir/poteau_memc.lef

# ======================================================================
# Netlist
# ======================================================================

# Fill, decap and tap cells have no function and no Liberty view at the top.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]
            || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only $name
        }
    }
}
if {[llength $physical_only] == 0} {
    error "views: no fill, decap or tap masters found in $database"
}
write_verilog -remove_cells $physical_only $views_dir/poteau_memc.v

# ======================================================================
# Hand-off constraints
# ======================================================================

# Both corners and both SPEF files are loaded, so that each port budget's
# reference register lies near the mean clock arrival at every corner.
read_views
foreach {corner suffix} {slow ss fast ff} {
    set spef $views_dir/poteau_memc_$suffix.spef
    if {![file readable $spef]} {
        error "views: cannot read $spef, which the $corner timing session writes"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/poteau_memc.sdc
puts "views: LEF, netlist and SDC written from $database"
