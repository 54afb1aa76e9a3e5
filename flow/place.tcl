# -----------------------------------------------------------------------------
# place.tcl
# Timing-driven global and detailed placement of gimpo_det
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/tie_share.tcl

read_db $build_dir/2_4_spares.odb
read_timing_views $slow_libs

set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# The SRAM read path has the least slack of the block, and the placer can
# leave a capture register hundreds of microns from its read-data pin. Each
# capture register is moved in front of its pin, just past the halo, before
# the chains are stitched and the cells legalized.
source flow/clock_groups.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box      [$macro getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach iterm [$macro getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [pin_location "[$macro getName]/[[$iterm getMTerm] getName]"] pin_x pin_y
        set offset [expr {$macro_halo_y + 4.0}]
        set y [expr {$pin_y < $centre_y ? $pin_y - $offset : $pin_y + $offset}]
        foreach register [read_data_loads [$iterm getNet]] {
            place_inst -name [$register getName] -location [list $pin_x $y] -status PLACED
            incr moved
        }
    }
}
puts "capture registers moved to their SRAM pins: $moved"

source flow/scan_stitch.tcl

write_db $build_dir/3_1_global.odb

# -----------------------------------------------------------------------------
# Port buffers and electrical repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement

# Every port that switches gets a buffer. The test controls are held by
# case analysis, which buffer_ports passes over, so they get one by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets $port] \
        -buffer_name input_$port -net_name ${port}_buffered
}

repair_design -case_ports
share_macro_ties 8 40.0

write_db $build_dir/3_2_repair.odb

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion is read from a global route of the placed cells, which is not
# kept
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.3
global_route -allow_congestion -congestion_report_file $build_dir/3_congestion.rpt
