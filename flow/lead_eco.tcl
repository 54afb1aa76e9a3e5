# -----------------------------------------------------------------------------
# lead_eco.tcl
# SRAM clock lead trimmed on the routed layout
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/layout_checks.tcl
source flow/clock_groups.tcl

read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_checked_views

set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Leads on extracted wires
# -----------------------------------------------------------------------------

# Placement and global-route estimates of the lead miss the extracted value
# by up to 0.13 ns, so the lead is judged here on the routed wires. A group
# that lies outside its window gets one delay stage more beside its macro,
# or one less, or the cell that drives the macro one size step slower or
# faster, whichever keeps the other end of the window. The extraction goes
# through a SPEF file, as in the final step, so that every corner reads it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
read_spef  $build_dir/5_2_route.spef
unset_dont_touch [get_cells sram_g*_lead*]

# A delay stage costs about 0.14 ns once routed, a size step of the cell
# that drives the macro a few 10 ps
set stage_delay 0.14
set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
set larger  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}

set touched {}
foreach group [sram_groups $block] {
    lassign $group macro clock_pins capture_pins
    set name [clock_group_name $macro]
    lassign [sram_lead $group slow] least most
    set change none

    set driver [clock_driver [lindex $clock_pins 0]]
    set above  [clock_driver "[$driver getName]/A"]
    set master [[$driver getMaster] getName]
    set is_stage [string match ${name}_lead* [$above getName]]
    if {$most > $lead_high && $least - $stage_delay >= $lead_low + 0.01} {
        lassign [pin_location [lindex $clock_pins 0]] pin_x pin_y
        set box      [$macro getBBox]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set offset   [expr {$macro_halo_y + 4.0}]
        set y [expr {$pin_y < $centre_y ? $pin_y - $offset : $pin_y + $offset}]
        set old_net [[$block findITerm [lindex $clock_pins 0]] getNet]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $clock_pins] \
            -location [list $pin_x $y] -buffer_name ${name}_lead -net_name ${name}_lead_clock
        lappend touched $old_net [[$block findITerm [lindex $clock_pins 0]] getNet]
        set change "stage added"
    } elseif {$most > $lead_high && [dict exists $smaller $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
        lappend touched [[$driver findITerm A] getNet] [[$driver findITerm X] getNet]
        set change "[dict get $smaller $master] for $master"
    } elseif {$least < $lead_low && [dict exists $larger $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        lappend touched [[$driver findITerm A] getNet] [[$driver findITerm X] getNet]
        set change "[dict get $larger $master] for $master"
    } elseif {$least < $lead_low && $is_stage && $most + $stage_delay <= $lead_high - 0.01} {
        set input_net  [[$driver findITerm A] getNet]
        set output_net [[$driver findITerm X] getNet]
        foreach pin $clock_pins {
            set iterm [$block findITerm $pin]
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output_net
        lappend touched $input_net
        set change "stage taken out"
    }
    puts [format "%-12s lead %.3f to %.3f ns slow  %s" $name $least $most $change]
}
set_dont_touch [get_cells sram_g*_lead*]

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

# The new stages are legalized in the free sites beside the macros, and the
# nets whose pins changed lose their wires and are routed again
puts "lead nets touched: [llength [lsort -unique $touched]]"
if {[llength $touched] > 0} {
    detailed_placement
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer \
        -output_drc $build_dir/5_3_lead_drc.rpt \
        -verbose 1
    check_router_drc $build_dir/5_3_lead_drc.rpt
}

write_db $build_dir/5_3_lead.odb
check_placement -verbose
check_routed
layout_verdict "SRAM lead trim"
