# -----------------------------------------------------------------------------
# synth.tcl
# gatesyn script for the flat gimpo_det netlist
# -----------------------------------------------------------------------------

# Arguments: [-units] output folder, then the RTL files in design order.
# With -units the units stay apart and only their cell counts are written.
set by_unit [expr {[lindex $argv 0] eq "-units"}]
if {$by_unit} {
    set argv [lrange $argv 1 end]
}
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

source flow/settings.tcl

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The cell library comes first because it sets the time unit
read_liberty -dont_use $dont_use $slow_libs
read_lef $tech_lef $cell_lef {*}$macro_lef

set_tie_cells -high $tie_high -low $tie_low

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# Every register of the RTL keeps its own flop, with its own polarity, so
# that the sign-off check against the RTL and the scan swap see the
# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Read and link
# -----------------------------------------------------------------------------

if {$by_unit} {
    set_keep_hierarchy det_lane lane_decimator lane_scheduler det_engine readout ring_node config_sync
}
read_rtl -top $design {*}$rtl_files
link_design $design

read_sdc -read_dir /opt/signoff flow/constraints/gimpo_det.sdc

# The instantiated clock gates stay as written, also where an enable turns
# out to be constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

if {$by_unit} {
    synthesize -effort medium
    report_cell_usage
    exit
}

synthesize -effort medium -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist $out_dir/$design.v
write_reference $out_dir/reference.v

report_results
report_cell_usage -flat
report_checks -path_count 20 -format end
report_checks -path_count 5
