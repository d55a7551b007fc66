# ----------------------------------------------------------------------
# detail_place.tcl   Electrical repair and detailed placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]

open_stage 3_2_stitch.odb
set_thread_count $num_cores

# Global placement did not see the scan nets. The enable now gets its
# buffer tree like any other net.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SCAN"} {
        $net setSigType SIGNAL
    }
}

# scan_en is held low in the functional SDC, which would leave its load
# of one pin a flop without buffers, so the case analysis is lifted for
# the repair.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
