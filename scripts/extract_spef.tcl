# ----------------------------------------------------------------------
# extract_spef.tcl   Parasitic extraction of a routed database
# ----------------------------------------------------------------------

# EXTRACT_DB names the routed database and EXTRACT_SPEF the file written.
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database     $::env(EXTRACT_DB)
set spef         $::env(EXTRACT_SPEF)

if {![file readable $database]} {
    error "extract: cannot read $database"
}
read_db $database
if {[ord::get_db_block] eq "NULL"} {
    error "extract: $database holds no block"
}

# Routed wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "extract: $database has no routed net"
}

# The RCX rules carry no via resistance, so the cut layers take the
# platform's values from setRC.tcl. Its units are the Liberty's, so one
# Liberty file is read first.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform_dir/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
    set ohms [[[ord::get_db_tech] findLayer $layer] getResistance]
    if {!($ohms > 0)} {
        error "extract: via layer $layer has no resistance"
    }
    puts [format "extract: %-3s %6.2f ohm a cut" $layer $ohms]
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "extract: $routed routed nets, SPEF $spef"
