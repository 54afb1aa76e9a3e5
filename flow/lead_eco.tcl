# -----------------------------------------------------------------------------
# lead_eco.tcl
# SRAM clock lead and lane balance trimmed on the routed layout
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/layout_checks.tcl
source flow/clock_groups.tcl
source flow/clock_branches.tcl
source flow/clock_balance.tcl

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

# The cells given are legalized in free sites while every other cell stays
# where it is, and the nets whose pins changed lose their wires and are
# routed again
proc reroute_changes {touched movable report} {
    global block min_signal_layer max_signal_layer
    puts "nets touched: [llength $touched], cells to legalize: [llength $movable]"
    if {[llength $touched] == 0} {
        return
    }
    set free [dict create]
    foreach inst $movable {
        dict set free [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer \
        -output_drc $report \
        -verbose 1
    check_router_drc $report
}

# Parasitics of the routed wires, through a SPEF file as in the final step
proc extract_again {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef  $spef
}

set touched [lsort -unique [lmap net $touched {$net getName}]]
set movable {}
foreach inst [$block getInsts] {
    if {[string match sram_g*_lead* [$inst getName]]} {
        lappend movable $inst
    }
}
reroute_changes $touched $movable $build_dir/5_3_lead_drc.rpt

# -----------------------------------------------------------------------------
# Lane balance on extracted wires
# -----------------------------------------------------------------------------

# The tree builder ends a lane's gated branches up to 0.1 ns apart, and
# neither the placement nor the global-route estimate of that gap holds
# once routed, so the branches are balanced here. Each unit that ends
# before its lane's latest gets delay stages ahead of its gate, or ahead of
# its registers on an ungated leaf. The first round may add and remove
# stages, the second only resizes the stage nearest each unit, on wires
# extracted after the first.
extract_again $build_dir/5_3_balance.spef
lassign [balance_lanes $block 0] touched movable
set_dont_touch [get_cells *_balance*]
reroute_changes $touched $movable $build_dir/5_3_balance_drc.rpt

extract_again $build_dir/5_3_balance.spef
unset_dont_touch [get_cells *_balance*]
lassign [balance_lanes $block 1] touched movable
set_dont_touch [get_cells *_balance*]
reroute_changes $touched $movable $build_dir/5_3_balance_drc.rpt

# -----------------------------------------------------------------------------
# Hold after the balance
# -----------------------------------------------------------------------------

# The stages move whole branches after the last repair on global routes, so
# hold is repaired once more on extracted wires. Only new hold cells move.
extract_again $build_dir/5_3_balance.spef
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05
set movable {}
set touched {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend movable $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
}
puts "hold cells added after the balance: [llength $movable]"
reroute_changes [lsort -unique $touched] $movable $build_dir/5_3_hold_drc.rpt
report_worst_slack -min -digits 3

write_db $build_dir/5_3_lead.odb
check_placement -verbose
check_routed
layout_verdict "SRAM lead and lane balance trim"
