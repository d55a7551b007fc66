# ----------------------------------------------------------------------
# detail_route.tcl   Detailed routing on the global route's guides
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]

read_db $flow_dir/5_grt.odb
set_thread_count $::env(ROUTE_CORES)

set_routing_layers -signal M2-M7 -clock M4-M7

# The guides are those stored with the database by the global route
# stage. ASAP7 has no antenna rules, so no antenna repair follows.
detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(REPORTS_DIR)/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

write_db $flow_dir/5_route.odb
