# ----------------------------------------------------------------------
# corners.tcl   Slow and fast views, for the stages that repair hold
# ----------------------------------------------------------------------

# Sourced after platform.tcl. Placement reads the slow corner alone. From
# the clock tree on, the stages load both corners (FLOW_CORNERS = slow
# fast), since sign-off reads hold at the fast one; a report may load one
# of them alone. The SRAM models have one view, used at both corners.

# Standard-cell views of one corner: SS 0.63 V 100 C or FF 0.77 V 0 C
proc corner_libs {corner} {
    set libs {}
    foreach tag {LVT RVT SLVT} {
        foreach group [list AO_${tag}_${corner}_nldm_211120.lib.gz INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
                           OA_${tag}_${corner}_nldm_211120.lib.gz SEQ_${tag}_${corner}_nldm_220123.lib \
                           SIMPLE_${tag}_${corner}_nldm_211120.lib.gz] {
            lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    return $libs
}
set corner_views [dict create slow [corner_libs SS] fast [corner_libs FF]]

proc read_views {} {
    set corners {slow fast}
    if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
        set corners $::env(FLOW_CORNERS)
    }
    foreach corner $corners {
        if {![dict exists $::corner_views $corner]} {
            error "corners: unknown corner $corner"
        }
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [dict get $::corner_views $corner] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}
