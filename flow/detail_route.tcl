# ----------------------------------------------------------------------
# detail_route.tcl   Detailed routing on the global route's guides
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]

read_db $flow_dir/5_grt.odb
set_thread_count $::env(ROUTE_CORES)

set_routing_layers -signal M2-M7 -clock M4-M7

# The guides are those stored with the database by the global route
# stage. ASAP7 has no antenna rules, so no antenna repair follows.
#
# The router stops after ROUTE_END_ITER search-and-repair passes. On
# this block the first fifteen passes took 3 h 35 min at 12 threads and
# left 129 violations, and the next six took another hour for 26
# (run r05): the cap keeps a route within one working session, and what
# is left is repaired on the routed database or listed.
detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(REPORTS_DIR)/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

write_db $flow_dir/5_route.odb
