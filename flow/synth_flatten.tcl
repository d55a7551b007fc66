# ----------------------------------------------------------------------
# synth_flatten.tcl   Flatten the unit-preserving netlist for layout
# ----------------------------------------------------------------------

yosys -import

foreach lib $::env(FLOW_LIBS) {
    read_liberty -lib $lib
}
read_verilog $::env(FLOW_DIR)/1_2_yosys.v
hierarchy -check -top poteau_memc

setattr -mod -unset keep_hierarchy
flatten
opt_clean

write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_DIR)/1_synth.v
