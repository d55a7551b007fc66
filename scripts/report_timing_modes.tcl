# ----------------------------------------------------------------------
# report_timing_modes.tcl   Placed timing of one mode at the slow corner
# ----------------------------------------------------------------------

# Environment: TIMING_DB (placed .odb), TIMING_SDC (mode's SDC), FLOW_DIR
source [file join [file dirname [info script]] .. flow platform.tcl]

set database $::env(TIMING_DB)
set sdc      $::env(TIMING_SDC)

read_db $database
read_views
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_signoff_derates
estimate_parasitics -placement

puts [format "mode sdc          %s" [file tail $sdc]]
puts [format "database          %s" [file tail $database]]
puts [format "WNS setup         %.1f ps" [worst_slack -max]]
puts [format "TNS setup         %.1f ps" [total_negative_slack -max]]
puts [format "failing setup     %d" [sta::endpoint_violation_count max]]
puts [format "WNS hold (ideal)  %.1f ps" [worst_slack -min]]

# signoff --early judges unconstrained endpoints; this report only reads slack
puts "timing report: DONE"
