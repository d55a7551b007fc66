# ----------------------------------------------------------------------
# func_fast.sdc   Functional-mode constraints of the 1.2 GHz grade (ps, fF)
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 833.333 -waveform {0 416.667} [get_ports core_clk]
create_clock -name cfg_clk  -period 5000    -waveform {0 2500}    [get_ports cfg_clk]

set core_period [get_property [get_clocks core_clk] period]
set cfg_period  [get_property [get_clocks cfg_clk] period]

set_clock_uncertainty -setup 28 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

# The flow sets clock_tree_built and sources this file again after the
# tree is built, so that the port budgets below follow the tree.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have one timing view for every corner, so they take
# the 10% derate of a typical-only view.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ======================================================================
# Case analysis
# ======================================================================

# Functional operation never shifts, so scan enable and the scan inputs
# are held low, and the scan inputs are untimed in this mode. The shift
# mode times them. The flow lifts both holds for its repairs, so that
# the shift paths get their hold buffers too.
set_case_analysis 0 [get_ports {scan_en scan_in*}]

# ======================================================================
# Drivers and loads
# ======================================================================

set clock_ports [get_ports {core_clk cfg_clk}]
set data_inputs [get_ports {core_rst_n cfg_rst_n fill_* pix_tready reg_req reg_write reg_addr* reg_wdata* fabric_in* scan_en scan_in*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

set_load 4 $data_inputs
set_load 4 [all_outputs]

# ======================================================================
# Design rules
# ======================================================================

# The cells allow 320 ps of transition at SS. The design's own limit is
# lower, so that extraction after routing stays inside the cells' one,
# and every net is held to 32 loads, which the flow repairs to.
set_max_transition 280 [current_design]
set_max_fanout     32  [current_design]

# ======================================================================
# Port budgets, from the mean clock arrival at the registers
# ======================================================================

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Fill and vector ports, 45% of core_clk
set fill_inputs  [get_ports {fill_tdata* fill_tuser fill_tlast fill_tvalid}]
set fill_outputs [get_ports {fill_tready vec_tdata* vec_tlast vec_tvalid}]

set_input_delay  {*}$core_outside -max [expr {0.45 * $core_period}] $fill_inputs
set_input_delay  {*}$core_outside -min 0                            $fill_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $fill_outputs
set_output_delay {*}$core_outside -min 0                            $fill_outputs

# Pixel port, 40% of core_clk
set pixel_inputs  [get_ports pix_tready]
set pixel_outputs [get_ports {pix_tdata* pix_tuser pix_tlast pix_tvalid}]

set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $pixel_inputs
set_input_delay  {*}$core_outside -min 0                            $pixel_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $pixel_outputs
set_output_delay {*}$core_outside -min 0                            $pixel_outputs

# Pass-through, 55% of core_clk
set fabric_inputs  [get_ports fabric_in*]
set fabric_outputs [get_ports fabric_out*]

set_input_delay  {*}$core_outside -max [expr {0.55 * $core_period}] $fabric_inputs
set_input_delay  {*}$core_outside -min 0                            $fabric_inputs
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $fabric_outputs
set_output_delay {*}$core_outside -min 0                            $fabric_outputs

# Register port, 40% of cfg_clk
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$cfg_outside -max [expr {0.40 * $cfg_period}] $register_inputs
set_input_delay  {*}$cfg_outside -min 0                           $register_inputs
set_output_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] $register_outputs
set_output_delay {*}$cfg_outside -min 0                           $register_outputs

# Scan ports, 40% of the chain's clock: chains 0 to 15 on core_clk,
# chain 16 on cfg_clk. The scan outputs stay timed in this mode, because
# a false path to them would match nothing until the chains are stitched.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set cfg_scan_inputs   [get_ports {scan_in[16]}]
set cfg_scan_outputs  [get_ports {scan_out[16]}]

set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                            $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0                            $core_scan_outputs
set_input_delay  {*}$cfg_outside  -max [expr {0.40 * $cfg_period}]  $cfg_scan_inputs
set_input_delay  {*}$cfg_outside  -min 0                            $cfg_scan_inputs
set_output_delay {*}$cfg_outside  -max [expr {0.40 * $cfg_period}]  $cfg_scan_outputs
set_output_delay {*}$cfg_outside  -min 0                            $cfg_scan_outputs

# Resets, asynchronous
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk  [get_ports cfg_rst_n]

# ======================================================================
# Resets
# ======================================================================

# Each reset is asynchronous and feeds only a two-flop synchroniser in
# its own domain. Its path is bounded to one period of that clock, and
# its hold check is dropped because the input has no timing relation to
# the clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# ======================================================================
# Register port crossings, core_clk and cfg_clk
# ======================================================================

# The request and acknowledge cross as levels through two-flop
# synchronisers, and the address, write data and read data are held
# stable by the handshake. Each direction is bounded to one core_clk
# period, so the held words settle well before the synchronised level
# that qualifies them, and hold is dropped between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
