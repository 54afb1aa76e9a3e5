# -----------------------------------------------------------------------------
# gimpo_det.sdc
# Functional mode constraints for gimpo_det
# -----------------------------------------------------------------------------

# Before the clock tree the clocks are ideal. The flow sets clock_tree_built
# to 1 and sources this file again once the tree is built, so that port
# delays count from the mean register clock arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

source /opt/signoff/sdc.tcl

set core_period 5.714
set ring_period 20.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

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

# Scan shift is off and the reset bypass is closed in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# core_clk interfaces
# -----------------------------------------------------------------------------

set core_ref [at_mean_arrival core_clk]

set lane_inputs [get_ports {lane_valid* lane_bin* lane_sample*}]
set_input_delay {*}$core_ref -max 2.8 $lane_inputs
set_input_delay {*}$core_ref -min 0.0 $lane_inputs

set stream_inputs  [get_ports stream_tready]
set stream_outputs [get_ports {stream_tdata* stream_tvalid stream_tlast stream_tid stream_tuser*}]
set_input_delay  {*}$core_ref -max 3.1 $stream_inputs
set_input_delay  {*}$core_ref -min 0.0 $stream_inputs
set_output_delay {*}$core_ref -max 3.1 $stream_outputs
set_output_delay {*}$core_ref -min 0.0 $stream_outputs

# -----------------------------------------------------------------------------
# ring_clk interfaces
# -----------------------------------------------------------------------------

set ring_ref [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay  {*}$ring_ref -max 8.0 $ring_inputs
set_input_delay  {*}$ring_ref -min 0.0 $ring_inputs
set_output_delay {*}$ring_ref -max 8.0 $ring_outputs
set_output_delay {*}$ring_ref -min 0.0 $ring_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Outside test the chip holds scan_in still and leaves scan_out unread, so
# these ports are bounded like asynchronous pins rather than given a budget.
# The chains themselves are timed in the shift mode constraints.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_max_delay -ignore_clock_latency $core_period -from $scan_inputs
set_max_delay -ignore_clock_latency $core_period -to   $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to   $scan_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous inputs that only reach reset synchronizers.
# Their path to the synchronizer's clear is bounded by one core period and
# has no hold check, because the release is retimed inside the block.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# -----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# -----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a synchronized toggle or
# configuration data held stable until that toggle has been seen, so each
# path is bounded by one core period to keep the data ahead of its toggle,
# and its hold check is removed because the capture edge is unrelated.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
