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

# The extraction goes through a SPEF file, as in the final step, so that
# every corner reads it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
read_spef  $build_dir/5_2_route.spef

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


# -----------------------------------------------------------------------------
# Lane balance on extracted wires
# -----------------------------------------------------------------------------

# The tree builder ends a lane's gated branches up to 0.1 ns apart, and
# neither the placement nor the global-route estimate of that gap holds
# once routed, so the branches are balanced here. Each unit that ends
# before its lane's latest gets delay stages ahead of its gate, or ahead of
# its registers on an ungated leaf. The common registers, the readout's
# among them, are balanced the same way. The first round may add and remove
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
# Leads on extracted wires
# -----------------------------------------------------------------------------

# Placement and global-route estimates of the lead miss the extracted value
# by up to 0.13 ns, and the balance stages ahead of the capture registers
# below a unit gate with fine gates move it too, so the lead is judged here,
# after the balance, on the routed wires. A group that lies outside its
# window gets one of its lead stages one size step larger or smaller,
# whichever brings the lead nearest its window by query, or else one delay
# stage more beside its macro, or one less, or its tap one level up.
extract_again $build_dir/5_3_balance.spef
unset_dont_touch [get_cells sram_g*_lead*]

# A delay stage costs about 0.14 ns once routed, a size step of the cell
# that drives the macro a few 10 ps
set stage_delay 0.14
set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
set larger  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}

# Delay of a lead stage at the slow corner, from its input to its output
proc stage_time {stage} {
    set input  [clock_latency [get_pins "[$stage getName]/A"] core_clk slow]
    set output [clock_latency [get_pins "[$stage getName]/X"] core_clk slow]
    if {$input eq "" || $output eq ""} {
        return 1.0
    }
    expr {$output - $input}
}

# How far a lead lies outside its window, narrowed by 0.01 ns at the bottom
# and 0.02 ns at the top, because routing the changed nets moved a lead by
# up to 0.01 ns (run L8)
proc lead_error {least most} {
    global lead_low lead_high
    expr {max(0.0, $lead_low + 0.01 - $least) + max(0.0, $most - ($lead_high - 0.02))}
}

# Up to six rounds, each making one change at each SRAM whose lead lies
# outside its window, on the wires in hand
set touched {}
for {set round 1} {$round <= 6} {incr round} {
    set changes 0
    foreach group [sram_groups $block] {
        lassign $group macro clock_pins capture_pins
        set name [clock_group_name $macro]
        lassign [sram_lead $group slow] least most
        set change none

        set driver [clock_driver [lindex $clock_pins 0]]
        set above  [clock_driver "[$driver getName]/A"]
        set is_stage [string match ${name}_lead* [$above getName]]

        # The lead stages, from the one at the pins up to the lead buffer
        set chain {}
        set stage $driver
        while {[string match ${name}_lead* [$stage getName]]} {
            lappend chain $stage
            set stage [clock_driver "[$stage getName]/A"]
        }

        # Each lead stage one size step either way, by query on the wires in
        # hand, because a larger stage also loads the one above it and can
        # end later. The step that brings the lead nearest its window stays.
        set error [lead_error $least $most]
        set best ""
        set best_error $error
        if {$error > 0} {
            foreach stage $chain {
                set size [[$stage getMaster] getName]
                foreach table [list $larger $smaller] {
                    if {![dict exists $table $size]} {
                        continue
                    }
                    set trial [dict get $table $size]
                    $stage swapMaster [[ord::get_db] findMaster $trial]
                    lassign [sram_lead $group slow] trial_least trial_most
                    $stage swapMaster [[ord::get_db] findMaster $size]
                    set trial_error [lead_error $trial_least $trial_most]
                    if {$trial_error < $best_error - 0.002} {
                        set best [list $stage $size $trial]
                        set best_error $trial_error
                    }
                }
            }
        }

        # A stage may come out with the lead up to 0.04 ns over the top where a
        # stage above it can still be made slower in a later round
        set regain -0.01
        foreach stage [lrange $chain 1 end] {
            if {[dict exists $smaller [[$stage getMaster] getName]]} {
                set regain 0.04
            }
        }

        if {$best ne ""} {
            lassign $best stage size trial
            $stage swapMaster [[ord::get_db] findMaster $trial]
            lappend touched [[$stage findITerm A] getNet] [[$stage findITerm X] getNet]
            set change "$trial for $size at [$stage getName]"
        } elseif {$most > $lead_high && $least - $stage_delay >= $lead_low + 0.01} {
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
        } elseif {$least < $lead_low && $is_stage && $most + [stage_time $driver] <= $lead_high + $regain} {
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
        } elseif {$least < $lead_low && [llength $chain] > 0} {
            # The capture registers of one SRAM can end up to 0.1 ns apart
            # once balanced, so that no size or stage count fits. The lead
            # buffer then moves one tree level up, where its net has room
            # under the fanout limit, and a later round adds a stage.
            set lead_buffer [lindex $chain end]
            set tap_net     [[$lead_buffer findITerm A] getNet]
            set tap_driver  [net_driver $tap_net]
            if {$tap_driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[$tap_driver getMaster] getName]]} {
                set upper_net [[$tap_driver findITerm A] getNet]
                set loads 0
                foreach term [$upper_net getITerms] {
                    if {![$term isOutputSignal]} {
                        incr loads
                    }
                }
                if {$loads < 8} {
                    set input [$lead_buffer findITerm A]
                    $input disconnect
                    $input connect $upper_net
                    lappend touched $tap_net $upper_net
                    set change "tap moved up to [$upper_net getName]"
                }
            }
        }
        if {$change ne "none"} {
            incr changes
        }
        puts [format "round %d %-12s lead %.3f to %.3f ns slow  %s" $round $name $least $most $change]
    }
    if {$changes == 0} {
        break
    }
}
set_dont_touch [get_cells sram_g*_lead*]

set touched [lsort -unique [lmap net $touched {$net getName}]]
set movable {}
foreach inst [$block getInsts] {
    if {[string match sram_g*_lead* [$inst getName]]} {
        lappend movable $inst
    }
}
reroute_changes $touched $movable $build_dir/5_3_lead_drc.rpt

# -----------------------------------------------------------------------------
# Setup and hold after the balance
# -----------------------------------------------------------------------------

# Master and place of every cell, to find what a repair added, resized or
# moved
proc cell_masters {} {
    global block
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $masters
}

# Cells added, resized or moved since the given masters were taken, and the
# signal nets on their pins
proc repaired_cells {before} {
    global block
    set movable {}
    set touched {}
    set now [dict create]
    foreach inst [$block getInsts] {
        dict set now [$inst getName] 1
    }
    dict for {name place} $before {
        if {![dict exists $now $name]} {
            error "the repair took out $name, which leaves its nets without wires"
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        lappend movable $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }

    # A change that the repair takes back still leaves its nets without
    # detailed wires
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend touched [$net getName]
        }
    }
    return [list [lsort -unique $touched] $movable]
}

# The port budgets count from the clock pin of the register nearest the
# mean arrival, which the constraints choose when they are read. The finish
# stage and the sign-off command read them before any wire is extracted,
# and this stage reads them on extracted wires, so the two can choose pins
# whose arrivals differ (0.046 ns later before extraction in layout H1, on
# stream_tready). While setup is repaired here, the registers behind the
# core_clk inputs carry this much more setup uncertainty, about twice that.
set port_guard 0.1

proc guard_port_setup {extra} {
    set ports [get_ports {lane_valid* lane_bin* lane_sample* stream_tready}]
    set pins {}
    foreach endpoint [get_fanout -from $ports -endpoints_only -flat] {
        set clock_pin [get_pins -quiet "[get_full_name [$endpoint instance]]/CLK"]
        if {[llength $clock_pin]} {
            lappend pins $clock_pin
        }
    }
    set_mode func
    set_clock_uncertainty -setup [expr {0.19 + $extra}] [lsort -unique $pins]
    return [llength [lsort -unique $pins]]
}

# The port budgets count from the mean register clock arrival, which the
# stages move, so a port path that met its budget before the balance can
# miss it after (stream_tready in release 2.2). The constraints are read
# again and setup is repaired on extracted wires, then hold, since the
# stages move whole branches after the last repair on global routes. Only
# new and resized cells move.
extract_again $build_dir/5_3_balance.spef
read_constraints_again
report_worst_slack -max -digits 3
set before [cell_masters]
puts "registers behind the core_clk inputs, guarded by $port_guard ns: [guard_port_setup $port_guard]"
# Buffers taken out, pin swaps and logic rebuilt would leave routed nets
# open, so the repair only sizes and buffers, and the clock tree stays as
# balanced.
repair_timing -setup -setup_margin 0.05 -sequence {size buffer} -skip_last_gasp
guard_port_setup 0.0
lassign [repaired_cells $before] touched movable
puts "cells added or resized by setup repair after the balance: [llength $movable]"
reroute_changes $touched $movable $build_dir/5_3_setup_drc.rpt

extract_again $build_dir/5_3_balance.spef
set before [cell_masters]
repair_timing -hold -hold_margin 0.05 -skip_cell_moves
lassign [repaired_cells $before] touched movable
puts "hold cells added after the balance: [llength $movable]"
reroute_changes $touched $movable $build_dir/5_3_hold_drc.rpt
extract_again $build_dir/5_3_balance.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $build_dir/5_3_lead.odb
check_placement -verbose
check_routed
layout_verdict "SRAM lead and lane balance trim"
