# -----------------------------------------------------------------------------
# route.tcl
# Global route, antenna repair and detailed route
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/layout_checks.tcl
source flow/clock_groups.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_checked_views

set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

# The floorplan put Metal1 to Metal5 on the cells' grid and left TopMetal2
# without tracks
check_tracks

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Metal2 and Metal3 carry the pin access, so they keep the most room.
# global_route stops on overflow, so detailed routing never starts on it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

global_route -congestion_report_file $build_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
report_corner_timing

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

# Routing and extraction take some 0.07 ns of hold from the SRAM inputs at
# the fast corner, so hold there is repaired to 0.15 ns here, and to
# 0.05 ns at every other end, the scan inputs among them. Setup is repaired to
# 0.3 ns, so that the margin left after extraction stays near that of the
# closed layout.
global_route -start_incremental

# The test controls are held by case analysis, so timing repair never sees
# their nets. Their buffer trees are repaired again on global routes, ahead
# of timing repair, because the buffers that this step adds cost setup.
repair_design -case_ports

# Hold cells on the SRAM inputs also take setup from their paths, so setup
# is repaired once more behind them
layout_hook repair
repair_timing -setup -setup_margin 0.3
guard_sram_hold 0.1
repair_timing -hold -hold_margin 0.05
guard_sram_hold 0.0
repair_timing -setup -setup_margin 0.2

# The placement estimate misses the SRAM clock lead by up to 0.08 ns once
# routed, so the lead is measured again on global routes and its delay
# stages trimmed
set block [ord::get_db_block]
unset_dont_touch [get_cells sram_g*_lead*]
estimate_parasitics -global_routing
foreach group [sram_groups $block] {
    set stages [trim_sram_lead $group {estimate_parasitics -global_routing} 0.02 0.03]
    lassign [sram_lead $group slow] least most
    puts [format "%-12s stages %d  lead %.3f to %.3f ns slow" \
        [clock_group_name [lindex $group 0]] $stages $least $most]
}
set_dont_touch [get_cells sram_g*_lead*]

detailed_placement
global_route -end_incremental

# The port nets, held through timing repair, are freed for antenna diodes
foreach bterm [[ord::get_db_block] getBTerms] {
    [$bterm getNet] setDoNotTouch false
}

check_placement -verbose

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental

check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_corner_timing

write_db $build_dir/5_1_grt.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Detailed routing is long, so it starts only when setup is nearly met
set worst_setup [worst_slack max]
if {$worst_setup < -0.1} {
    error [format "setup misses by %.3f ns on global routes, too far for detailed routing" $worst_setup]
}

detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/5_2_route_drc.rpt \
    -verbose 1

check_antennas

write_db  $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def

check_router_drc $build_dir/5_2_route_drc.rpt
check_routed
layout_verdict "detailed route"
