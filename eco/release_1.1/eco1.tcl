# -----------------------------------------------------------------------------
# eco1.tcl
# ECO 1 on the routed release 1.0 layout
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/layout_checks.tcl

set eco_dir      build/eco/flow
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fanout_limit 8

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_checked_views

set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# Every cell of release 1.0 keeps its place. The statuses are restored
# after legalization.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

# Names as the database holds them, with escaped brackets
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# A register by its RTL name, whatever suffix synthesis gave its flop
proc register {name} {
    global block
    foreach suffix {$_DFF_P_ $_DFF_PP0_ $_DFF_PP1_ $_DFF_PN0_ $_DFFE_PP_ $_DFFE_PP0P_ $_DFFE_PP1P_} {
        set inst [$block findInst [db_name $name$suffix]]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no flop for register $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The driver's place, or a port's for a net that a port drives
proc net_location {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [location [$driver getInst]]
    }
    global dbu
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
    }
    error "net [$net getName] has no driver"
}

# The net itself or a buffered copy of it with room for one more sink,
# nearest to a place
proc tap {net place} {
    global fanout_limit
    set best ""
    set best_distance 1e9
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue candidate]
        if {[sink_count $candidate] < $fanout_limit} {
            set candidate_distance [distance [net_location $candidate] $place]
            if {$candidate_distance < $best_distance} {
                set best $candidate
                set best_distance $candidate_distance
            }
        }
        foreach iterm [$candidate getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                lappend queue [pin_net [$iterm getInst] X]
            }
        }
    }
    if {$best eq ""} {
        error "no copy of net [$net getName] has room for another sink"
    }
    return $best
}

# The net that a pin's signal starts from, through buffers and inverters,
# with the number of inversions on the way
proc net_root {net} {
    set inversions 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
            set net [pin_net [$driver getInst] A]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set net [pin_net [$driver getInst] A]
            incr inversions
        } else {
            break
        }
    }
    list [$net getName] [expr {$inversions % 2}]
}

# Flops of release 1.0 by place, for the searches below
set start_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flops} {
        lappend start_flops [list $inst [location $inst]]
    }
}

# A net on the given pin of a flop near a place that carries the same
# signal as the twin flop's, from the same root and with room for one more
# sink. For a clock this is a leaf of the twin's branch, behind the same
# gate or none.
proc sibling_net {twin pin place} {
    global start_flops fanout_limit
    set root [net_root [pin_net $twin $pin]]
    set best ""
    set best_distance 1e9
    foreach entry $start_flops {
        lassign $entry inst inst_place
        set flop_distance [distance $inst_place $place]
        if {$flop_distance >= $best_distance || $flop_distance > 200.0} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [sink_count $net] >= $fanout_limit} {
            continue
        }
        if {[net_root $net] eq $root} {
            set best $net
            set best_distance $flop_distance
        }
    }
    if {$best eq ""} {
        error "no net like [$twin getName]/$pin with room near $place"
    }
    return $best
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

global_route -start_incremental

set new_insts    {}
set new_flops    {}
set flop_places  {}
set touched_nets {}

proc add_cell {name master_name} {
    global block new_insts
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "cell $name could not be made"
    }
    lappend new_insts $inst
    return $inst
}

proc add_net {name} {
    global block touched_nets
    set net [odb::dbNet_create $block [db_name $name]]
    lappend touched_nets $net
    return $net
}

# Pins and nets given in pairs
proc join_pins {inst pairs} {
    global touched_nets
    foreach {pin net} $pairs {
        [$inst findITerm $pin] connect $net
        if {$net ni $touched_nets} {
            lappend touched_nets $net
        }
    }
}

proc output_net {inst pin name} {
    set net [add_net $name]
    join_pins $inst [list $pin $net]
    return $net
}

# A new flop joins the clock, reset and scan enable of its twin's kind
proc add_flop {name twin place} {
    global new_flops flop_places
    set flop [add_cell $name sg13g2_sdfrbpq_1]
    lappend new_flops $flop
    dict set flop_places [$flop getName] $place
    join_pins $flop [list \
        CLK     [sibling_net $twin CLK $place] \
        RESET_B [sibling_net $twin RESET_B $place] \
        SCE     [sibling_net $twin SCE $place]]
    return $flop
}

# -----------------------------------------------------------------------------
# Overload flags of the lanes
# -----------------------------------------------------------------------------

# The flag is set by a taken sample whose 18 bits are all set. The taken
# condition is the input of the stage-1 valid register, which loads it
# unchanged.
set clear_start [pin_net [register u_config.core_clear_start] Q]
set lane_flags  {}

foreach lane {0 1} {
    set prefix  "g_lane\[$lane\].u_lane"
    set dropped [register $prefix.st_dropped]
    set place   [location $dropped]

    set accepted [pin_net [register $prefix.u_dec.pos_valid] D]
    set sample   {}
    for {set bit 0} {$bit < 18} {incr bit} {
        lappend sample [tap [pin_net [register "$prefix.u_dec.sample_value\[$bit\]"] Q] $place]
    }

    set groups {}
    for {set group 0} {$group < 4} {incr group} {
        set gate [add_cell eco1_lane${lane}_full_$group sg13g2_nand4_1]
        join_pins $gate [list \
            A [lindex $sample [expr {4 * $group}]] \
            B [lindex $sample [expr {4 * $group + 1}]] \
            C [lindex $sample [expr {4 * $group + 2}]] \
            D [lindex $sample [expr {4 * $group + 3}]]]
        lappend groups [output_net $gate Y eco1_lane${lane}_full_${group}_out]
    }
    set gate [add_cell eco1_lane${lane}_full_4 sg13g2_nand3_1]
    join_pins $gate [list A [lindex $sample 16] B [lindex $sample 17] C [tap $accepted $place]]
    lappend groups [output_net $gate Y eco1_lane${lane}_full_4_out]

    set gate [add_cell eco1_lane${lane}_event_low sg13g2_nor3_1]
    join_pins $gate [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2]]
    set event_low [output_net $gate Y eco1_lane${lane}_event_low_out]

    set gate [add_cell eco1_lane${lane}_event_high sg13g2_nor2_1]
    join_pins $gate [list A [lindex $groups 3] B [lindex $groups 4]]
    set event_high [output_net $gate Y eco1_lane${lane}_event_high_out]

    # Sticky flag, held until the capture of an apply
    set flag      [add_flop "$prefix.st_overload\$_DFF_PP0_" $dropped $place]
    set flag_q    [output_net $flag Q "$prefix.st_overload"]

    set gate [add_cell eco1_lane${lane}_hold sg13g2_nor2b_1]
    join_pins $gate [list A [tap $clear_start $place] B_N $flag_q]
    set hold [output_net $gate Y eco1_lane${lane}_hold_out]

    set gate [add_cell eco1_lane${lane}_next sg13g2_a21o_1]
    join_pins $gate [list A1 $event_low A2 $event_high B1 $hold]
    join_pins $flag [list D [output_net $gate X eco1_lane${lane}_next_out]]

    lappend lane_flags $flag_q
}

# -----------------------------------------------------------------------------
# Core status register and synchronizers
# -----------------------------------------------------------------------------

set status_bits {}

foreach lane {0 1} {
    set twin  [register "u_config.core_dropped\[$lane\]"]
    set place [location $twin]
    set core  [add_flop "u_config.core_overload\[$lane\]\$_DFF_PP0_" $twin $place]
    join_pins $core [list D [lindex $lane_flags $lane]]
    set core_q [output_net $core Q "u_config.core_overload\[$lane\]"]

    set sync   "u_config.g_lane_status\[$lane\].g_sync"
    set twin   [register $sync.u_dropped_sync.meta]
    set meta   [add_flop "$sync.u_overload_sync.meta\$_DFF_PP0_" $twin [location $twin]]
    join_pins $meta [list D $core_q]
    set meta_q [output_net $meta Q "$sync.u_overload_sync.meta"]

    set twin   [register $sync.u_dropped_sync.q]
    set last   [add_flop "$sync.u_overload_sync.q\$_DFF_PP0_" $twin [location $twin]]
    join_pins $last [list D $meta_q]
    lappend status_bits [output_net $last Q "$sync.u_overload_sync.q"]
}

# -----------------------------------------------------------------------------
# Ring read data
# -----------------------------------------------------------------------------

# STATUS bits 10 and 11 and ID bit 0 were constant zero in release 1.0, so
# each new term is ORed into the load input of its data_shift bit. The
# term is the word load (ring_in_valid with byte count 1) and the address
# decode of the byte in flight.
set place [location [register "u_ring.data_shift\[10\]"]]

proc ring_input {name place} {
    global block
    tap [[$block findBTerm $name] getNet] $place
}

set gate [add_cell eco1_ring_address_high sg13g2_nor4_1]
join_pins $gate [list \
    A [ring_input "ring_in_data\[7\]" $place] B [ring_input "ring_in_data\[6\]" $place] \
    C [ring_input "ring_in_data\[5\]" $place] D [ring_input "ring_in_data\[4\]" $place]]
set address_high [output_net $gate Y eco1_ring_address_high_out]

set gate [add_cell eco1_ring_address_middle sg13g2_nor2_1]
join_pins $gate [list A [ring_input "ring_in_data\[2\]" $place] B [ring_input "ring_in_data\[1\]" $place]]
set address_middle [output_net $gate Y eco1_ring_address_middle_out]

set gate [add_cell eco1_ring_address_status sg13g2_and4_1]
join_pins $gate [list \
    A $address_high B $address_middle \
    C [ring_input "ring_in_data\[3\]" $place] D [ring_input "ring_in_data\[0\]" $place]]
set address_status [output_net $gate X eco1_ring_address_status_out]

set gate [add_cell eco1_ring_address_low sg13g2_nor4_1]
join_pins $gate [list \
    A [ring_input "ring_in_data\[3\]" $place] B [ring_input "ring_in_data\[2\]" $place] \
    C [ring_input "ring_in_data\[1\]" $place] D [ring_input "ring_in_data\[0\]" $place]]
set address_low [output_net $gate Y eco1_ring_address_low_out]

set gate [add_cell eco1_ring_address_id sg13g2_and2_1]
join_pins $gate [list A $address_high B $address_low]
set address_id [output_net $gate X eco1_ring_address_id_out]

# byte_count leaves reset at 7, and a flop with a set holds the complement
# of its register, so count 1 reads as 0, 1, 1 on the flops' outputs
set byte_count {}
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [register "u_ring.byte_count\[$bit\]"]
    if {![string match {*$_DFFE_PP1P_} [$flop getName]]} {
        error "[$flop getName] is not the complement flop of a set register"
    }
    lappend byte_count [tap [pin_net $flop Q] $place]
}
set gate [add_cell eco1_ring_count_one sg13g2_nor2b_1]
join_pins $gate [list A [lindex $byte_count 0] B_N [lindex $byte_count 1]]
set count_one [output_net $gate Y eco1_ring_count_one_out]

set gate [add_cell eco1_ring_load sg13g2_and3_1]
join_pins $gate [list A [ring_input ring_in_valid $place] B $count_one C [lindex $byte_count 2]]
set load [output_net $gate X eco1_ring_load_out]

set gate [add_cell eco1_ring_load_status sg13g2_and2_1]
join_pins $gate [list A $load B $address_status]
set load_status [output_net $gate X eco1_ring_load_status_out]

# New term into one data_shift bit: the old load input moves to B1
proc or_into_load {bit term_a term_b} {
    global touched_nets
    set flop [register "u_ring.data_shift\[$bit\]"]
    set old  [pin_net $flop D]
    [$flop findITerm D] disconnect
    lappend touched_nets $old
    set gate [add_cell eco1_ring_data_$bit sg13g2_a21o_1]
    join_pins $gate [list A1 $term_a A2 $term_b B1 $old]
    join_pins $flop [list D [output_net $gate X eco1_ring_data_${bit}_out]]
}

or_into_load 10 $load_status [lindex $status_bits 0]
or_into_load 11 $load_status [lindex $status_bits 1]
or_into_load 0  $load $address_id

# -----------------------------------------------------------------------------
# Placement in fill
# -----------------------------------------------------------------------------

# Cells of release 1.0 by row, in x order, as {x_min x_max inst fill}
set row_list    [$block getRows]
set first_row   [lindex $row_list 0]
set row_height  [expr {double([[$first_row getSite] getHeight]) / $dbu}]
set site_width  [expr {double([[$first_row getSite] getWidth]) / $dbu}]
set row_bottom  [expr {double([lindex [$first_row getOrigin] 1]) / $dbu}]
set rows        {}
foreach row $row_list {
    set index [expr {round((double([lindex [$row getOrigin] 1]) / $dbu - $row_bottom) / $row_height)}]
    dict set rows $index $row
}

set occupancy {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [location $inst] x y
    set index [expr {round(($y - $row_bottom) / $row_height)}]
    set width [expr {double([$master getWidth]) / $dbu}]
    dict lappend occupancy $index [list $x [expr {$x + $width}] $inst [string match sg13g2_fill_* [$master getName]]]
}
dict for {index cells} $occupancy {
    dict set occupancy $index [lsort -real -index 0 $cells]
}

set removed_fill {}

# The free place nearest to a point that fill alone covers. The fill under
# the cell is removed, and what the cell leaves of it is filled again later.
proc place_in_fill {inst place} {
    global occupancy rows row_bottom row_height dbu removed_fill
    lassign $place target_x target_y
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set centre_row [expr {round(($target_y - $row_bottom) / $row_height)}]
    set best ""
    set best_cost 1e9
    for {set offset -8} {$offset <= 8} {incr offset} {
        set index [expr {$centre_row + $offset}]
        if {![dict exists $occupancy $index]} {
            continue
        }
        set row_cost [expr {abs($offset) * $row_height}]
        set cells [dict get $occupancy $index]
        set count [llength $cells]
        for {set start 0} {$start < $count} {incr start} {
            lassign [lindex $cells $start] x_min x_max cell fill
            if {!$fill} {
                continue
            }
            set cost [expr {$row_cost + abs($x_min + $width / 2.0 - $target_x)}]
            if {$cost >= $best_cost} {
                continue
            }
            # Fill must run on without a break for the cell's width
            set end $start
            set reach $x_max
            while {$reach < $x_min + $width - 1e-6 && $end + 1 < $count} {
                lassign [lindex $cells [expr {$end + 1}]] next_min next_max next_cell next_fill
                if {!$next_fill || abs($next_min - $reach) > 1e-6} {
                    break
                }
                incr end
                set reach $next_max
            }
            if {$reach >= $x_min + $width - 1e-6} {
                set best [list $index $start $end $x_min]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "no fill near $place for [$inst getName]"
    }
    lassign $best index start end x_min
    set cells [dict get $occupancy $index]
    foreach entry [lrange $cells $start $end] {
        set fill [lindex $entry 2]
        lappend removed_fill [$fill getName]
        odb::dbInst_destroy $fill
    }
    set row [dict get $rows $index]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($x_min * $dbu)}] [lindex [$row getOrigin] 1]
    $inst setPlacementStatus PLACED
    set entry [list $x_min [expr {$x_min + $width}] $inst 0]
    dict set occupancy $index [lreplace $cells $start $end $entry]
}

# Flops go beside their twins, and each gate near the cells that it joins
foreach inst $new_flops {
    place_in_fill $inst [dict get $flop_places [$inst getName]]
}
foreach inst $new_insts {
    if {$inst in $new_flops} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lassign [location $other_inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    place_in_fill $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The scan input pin that a net reaches, through buffers, inverter pairs
# and delay cells
proc scan_successor {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue candidate]
        foreach iterm [$candidate getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
                lappend queue [pin_net [$iterm getInst] X]
            } elseif {[string match sg13g2_inv_* $cell]} {
                lappend queue [pin_net [$iterm getInst] Y]
            }
        }
    }
    return ""
}

# Chains of release 1.0, traced from their scan inputs. The last chain is
# the ring_clk chain.
set chain_of {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        incr chain_count
        set net [$bterm getNet]
        set position 0
        while {[set scan_input [scan_successor $net]] ne ""} {
            set flop [$scan_input getInst]
            dict set chain_of [$flop getName] [list $chain $position]
            set net [pin_net $flop Q]
            incr position
        }
    }
}
set ring_chain [expr {$chain_count - 1}]
puts "eco1: [dict size $chain_of] flops on $chain_count chains"

# Each new flop goes into the chain link nearest to it, in a chain of its
# own clock, ahead of a flop that is not the first of its chain
set clock_roots {}
foreach inst $new_flops {
    set flop   [$inst getName]
    set domain [lindex [net_root [pin_net $inst CLK]] 0]
    set place  [location $inst]
    set best   ""
    set best_distance 1e9
    foreach entry $start_flops {
        lassign $entry candidate candidate_place
        set name [$candidate getName]
        if {![dict exists $chain_of $name]} {
            continue
        }
        lassign [dict get $chain_of $name] chain position
        if {$position == 0 || ($chain == $ring_chain) != ($domain eq "ring_clk")} {
            continue
        }
        set candidate_distance [distance $candidate_place $place]
        if {$candidate_distance < $best_distance} {
            set best $candidate
            set best_distance $candidate_distance
        }
    }
    if {$best eq ""} {
        error "no chain link for $flop"
    }
    set feed [pin_net $best SCD]
    [$best findITerm SCD] disconnect
    join_pins $inst [list SCD $feed]
    join_pins $best [list SCD [pin_net $inst Q]]
    puts [format "eco1: %s enters chain %d ahead of %s" $flop [lindex [dict get $chain_of [$best getName]] 0] [$best getName]]
}

# -----------------------------------------------------------------------------
# Legalization and global route
# -----------------------------------------------------------------------------

# Legalization may move only the new cells
proc legalize_new_cells {} {
    global block start_status
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
    check_placement -verbose
}

legalize_new_cells
global_route -end_incremental
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair of the changed nets
# -----------------------------------------------------------------------------

# Release 1.0 met every limit, so a slew, load or fanout violator or a
# missed path can only come from the changed nets
with_output_to_variable violators {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
puts "eco1: worst setup $setup_slack ns, worst hold $hold_slack ns on global routes"

if {[string trim $violators] ne "" || $setup_slack < 0.1 || $hold_slack < 0.05} {
    puts $violators

    # Every other cell and net is held while the repairs run
    set changed {}
    foreach object [concat $new_insts $touched_nets] {
        dict set changed $object 1
    }
    set held {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {![dict exists $changed $object] && ![$object isDoNotTouch]} {
            $object setDoNotTouch true
            lappend held $object
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.1 -skip_cell_moves
    repair_timing -hold -hold_margin 0.05 -skip_cell_moves
    foreach object $held {
        $object setDoNotTouch false
    }

    # Repair cells go into fill like the others
    foreach inst [$block getInsts] {
        if {![dict exists $start_status [$inst getName]] && $inst ni $new_insts} {
            lappend new_insts $inst
            place_in_fill $inst [location $inst]
        }
    }
    legalize_new_cells
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    puts "eco1: no limit broken and no path short of its margin, nothing to repair"
}

foreach inst $new_insts {
    lassign [location $inst] x y
    puts [format "eco1: cell %-58s %-17s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
puts "eco1: [llength $new_insts] cells added, [llength $removed_fill] fill cells removed"
puts "eco1: [llength $touched_nets] nets changed"

report_corner_timing
foreach inst $new_flops {
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    report_checks -path_delay max -to $inputs -format end -digits 3
    report_checks -path_delay min -to $inputs -format end -digits 3
}

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# What the new cells left of the fill under them is filled again
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -output_drc $eco_dir/5_2_route_drc.rpt \
    -verbose 1

check_antennas

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

drt::check_drc -output_file $eco_dir/6_final_drc.rpt

write_db      $eco_dir/6_final.odb
write_def     $eco_dir/6_final.def
write_verilog -remove_cells $fill_cells $eco_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef  $eco_dir/6_final.spef

report_design_area
report_corner_timing
report_checks -path_delay max -group_path_count 5 -corner slow -format end -digits 3
report_checks -path_delay min -group_path_count 5 -corner fast -format end -digits 3

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_constrained
check_macros
check_supplies
check_routed
check_router_drc $eco_dir/6_final_drc.rpt
check_slack
if {[check_antennas] > 0} {
    layout_fail "antenna violations on the routed layout"
}

layout_verdict "ECO 1 layout"
