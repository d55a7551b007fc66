# ----------------------------------------------------------------------
# pdn.tcl   Power grid, M1 to M7
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]

read_db $flow_dir/2_1_floorplan.odb

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's stock V6 arrays stand 34 nm apart, under the deck's 45 nm
# spacing, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ======================================================================
# SRAM grid
# ======================================================================

# The SRAM supply rails run east-west on M4 across the whole macro. M5
# straps cross them and join the core grid's M6.
#
# The halo keeps the core grid's vias out of the band beside a macro.
# The rows stop 2.0 um or a little more from a macro (floorplan.tcl;
# 2.07 um above the south-west one), so a halo of 2.0 um at the top and
# bottom took the vias off the first rail beyond it: in run r17 the VDD
# rail at y 51.03 um, above the south-west macro, had no via to M5 for
# 38 um, from the west edge to x 40.4 um, and dropped 3.80% (26.6 mV) at
# its west end, against 0.39 mV on average. With 1.0 um there, 28 VDD
# and 2 VSS via stacks from M2 to M5 come back on those rails. The east
# and west sides keep 2.0 um beside the pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -halo {2.0 1.0 2.0 1.0} -default

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $flow_dir/2_2_pdn.odb
