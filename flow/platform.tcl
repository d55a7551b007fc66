# ----------------------------------------------------------------------
# platform.tcl   ASAP7 views and shared stage settings
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir     $::env(FLOW_DIR)
set num_cores    $::env(NUM_CORES)

# Vt flavours, the first one gives taps and flops
set vt_tags {L R SL}
set macro_names {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}

# Slow corner, SS 0.63 V 100 C
set slow_libs {}
foreach tag {LVT RVT SLVT} {
    foreach group {AO_${tag}_SS_nldm_211120.lib.gz INVBUF_${tag}_SS_nldm_220122.lib.gz
                   OA_${tag}_SS_nldm_211120.lib.gz SEQ_${tag}_SS_nldm_220123.lib
                   SIMPLE_${tag}_SS_nldm_211120.lib.gz} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}

proc read_views {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
    # M5 carries the clock trunks, at 19 ohm/um against the stock 51
    set_wire_rc -clock -layer M5
    calibrate_layer_rc
}

# Layer values for the global route's estimate, fitted by least squares
# (scripts/fit_layer_rc.py) to the extraction of run r17 against each
# net's routed length per layer: capacitance in fF/um, and resistance in
# kohm/um with the detailed route's vias lumped into the layers. With the
# platform's values the estimate on r16's repaired global route read
# +1.6 ps, and the extraction after detailed routing -88.1 ps; with these
# -61.4 ps, 344 failing endpoints against 342 extracted (finding F6).
# The platform's M5 values stay with the clock wires, set above, and the
# placement estimate keeps the platform's signal values, so that the tree
# and the placement stages see what they saw before.
set calibrated_layer_rc {
    M2 0.05877 0.1739
    M3 0.05156 0.1522
    M4 0.02902 0.2050
    M5 0.02655 0.1920
    M6 0.01574 0.2148
    M7 0.02200 0.2037
}

proc calibrate_layer_rc {} {
    foreach {layer resistance capacitance} $::calibrated_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
}

proc open_stage {odb_name} {
    read_db $::flow_dir/$odb_name
    read_views
    read_constraints
}

# Timing read-out at SS with 5% derates on cells and nets
proc set_signoff_derates {} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

# The kit's delay cells, which the dont-use list bars with every xp cell,
# serve the hold repairs only: freed there, one HB4xp67 took the place of
# two or three BUFx2 on each fabric_in path, and the tree's hold cells
# fell from 2,392 to 1,111 (trial r14e).
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
