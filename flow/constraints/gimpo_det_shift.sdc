# -----------------------------------------------------------------------------
# gimpo_det_shift.sdc
# Scan shift mode constraints for gimpo_det
# -----------------------------------------------------------------------------

# Before the clock tree the clocks are ideal. The flow sets clock_tree_built
# to 1 and sources this file again once the tree is built.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

source /opt/signoff/sdc.tcl

set shift_period 40.0
set port_delay   [expr {0.25 * $shift_period}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester drives both clock ports at the shift rate
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift is selected, every clock gate is open and the synchronized resets
# are held released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# core_clk ports
# -----------------------------------------------------------------------------

# The last chain is clocked by ring_clk, every other chain by core_clk
set chains     [llength [get_ports scan_in*]]
set ring_chain [expr {$chains - 1}]

set core_ref [at_mean_arrival core_clk]

set core_inputs  {lane_valid* lane_bin* lane_sample* stream_tready}
set core_outputs {stream_tdata* stream_tvalid stream_tlast stream_tid stream_tuser*}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay  {*}$core_ref -max $port_delay $core_inputs
set_input_delay  {*}$core_ref -min 0.0         $core_inputs
set_output_delay {*}$core_ref -max $port_delay $core_outputs
set_output_delay {*}$core_ref -min 0.0         $core_outputs

# -----------------------------------------------------------------------------
# ring_clk ports
# -----------------------------------------------------------------------------

set ring_ref [at_mean_arrival ring_clk]

set ring_inputs  [get_ports [list ring_in_data* ring_in_valid "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_out_data* ring_out_valid "scan_out\[$ring_chain\]"]]
set_input_delay  {*}$ring_ref -max $port_delay $ring_inputs
set_input_delay  {*}$ring_ref -min 0.0         $ring_inputs
set_output_delay {*}$ring_ref -max $port_delay $ring_outputs
set_output_delay {*}$ring_ref -min 0.0         $ring_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous inputs that only reach reset synchronizers,
# whose outputs test_mode holds released. The path to the synchronizer's
# clear is bounded by one shift period and has no hold check.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $shift_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# -----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# -----------------------------------------------------------------------------

# No chain mixes the clocks, and the tester may skew one against the other.
# Functional crossings are bounded by one shift period and have no hold
# check, as in functional mode.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
