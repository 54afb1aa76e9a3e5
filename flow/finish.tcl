# -----------------------------------------------------------------------------
# finish.tcl
# Fill, final views and routed layout checks
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/layout_checks.tcl

read_db $build_dir/5_3_lead.odb
set ::clock_tree_built 1
read_checked_views

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fill cells alone, because the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

# The router's checker runs on the filled layout, fixed wires included
drt::check_drc -output_file $build_dir/6_final_drc.rpt

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef  $build_dir/6_final.spef

report_design_area
report_corner_timing
report_checks -path_delay max -group_path_count 5 -corner slow -format end -digits 3
report_checks -path_delay min -group_path_count 5 -corner fast -format end -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 3

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_constrained
check_macros
check_supplies
check_routed
check_router_drc $build_dir/6_final_drc.rpt
check_slack
if {[check_antennas] > 0} {
    layout_fail "antenna violations on the routed layout"
}

layout_verdict "routed layout"
