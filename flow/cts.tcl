# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock groups and timing repair
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_groups.tcl

read_db $build_dir/3_place.odb
read_corner_views

set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Setup repair takes out buffers that it finds useless, port buffers too,
# which leaves a port to meet logic directly. The port nets are held, so
# the buffers stay while their sizes may still change.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk ring_clk}} {
        $net setDoNotTouch true
    }
}

# -----------------------------------------------------------------------------
# Root clock gates
# -----------------------------------------------------------------------------

# core_clk enters between the two spine rows, where no cell can stand until
# the rows open at the west end of the spine. The root gates are placed
# there, so that each gate closes its whole branch of the tree.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set root_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set root_x ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $root_y + 10 * $dbu && [$box yMax] >= $root_y - 10 * $dbu} {
        if {$root_x eq "" || [$box xMin] < $root_x} {
            set root_x [$box xMin]
        }
    }
}
if {$root_x eq ""} {
    error "no row opens on the core_clk line"
}

# Gates fed straight from the clock port
set root_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set source [[$inst findITerm CLK] getNet]
    if {[llength [$source getBTerms]] == 0} {
        continue
    }
    lappend root_gates $inst
}
puts "root clock gates: [llength $root_gates]"

set gate_x [expr {double($root_x) / $dbu + 5.0}]
set gate_y [expr {double($root_y) / $dbu}]
foreach inst $root_gates {
    place_inst -name [$inst getName] -location [list $gate_x $gate_y] -status PLACED
    set gate_x [expr {$gate_x + 8.0}]
}
detailed_placement

# -----------------------------------------------------------------------------
# SRAM clock groups
# -----------------------------------------------------------------------------

# Each SRAM and the registers that capture its read data get a clock net of
# their own below its gate, so that the tree beneath the group buffer is the
# only part that the SRAM and its capture registers do not share
set groups [sram_groups $block]
foreach group $groups {
    lassign $group macro clock_pins capture_pins
    set name [clock_group_name $macro]
    set pins [concat $clock_pins $capture_pins]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 \
        -load_pins [get_pins $pins] -location $location \
        -buffer_name ${name}_root -net_name ${name}_clock
    puts [format "%-48s %3d capture registers" [$macro getName] [llength $capture_pins]]
}
detailed_placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The tree builder clones a group buffer whose loads lie apart, which splits
# the SRAM from its capture registers above the shared point, so the group
# buffers are held
set_dont_touch [get_cells sram_g*_root*]

# The kit's fanout limit of 8 holds on clock nets too. The tree builder's
# skew estimate falls short of what routing adds, so it aims at 60 ps to
# keep each lane within 150 ps once routed.
estimate_parasitics -placement
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -max_skew 0.06

report_cts

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------

# The read path misses the period by up to 0.41 ns on shared clock timing, so
# each SRAM's clock pins are moved off the balanced leaves onto a branch
# higher up the path to its capture registers, through a buffer of their
# own beside the macro. The capture registers stay balanced with the logic
# behind them, and only the tree below the tap is unshared. Delay stages
# then trim the lead into its window.
set lead_low   0.45
set lead_high  0.60
set lead_aim   0.53
set lead_stage 0.10

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_latency {pins scene} {
    set times [lmap pin $pins {clock_latency [get_pins $pin] core_clk $scene}]
    if {"" in $times} {
        error "core_clk does not reach every pin of $pins"
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc sram_lead {group scene} {
    lassign $group macro clock_pins capture_pins
    set sram    [lmap pin $clock_pins {clock_latency [get_pins $pin] core_clk $scene}]
    set capture [lmap pin $capture_pins {clock_latency [get_pins $pin] core_clk $scene}]
    expr {[tcl::mathfunc::min {*}$capture] - [tcl::mathfunc::max {*}$sram]}
}

# Clock inputs of the drivers above a pin, nearest first, as full pin names
proc clock_path_inputs {pin_name} {
    global block
    set inputs {}
    set net [[$block findITerm $pin_name] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input ""
        foreach name {A CLK} {
            set term [$driver findITerm $name]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq ""} {
            break
        }
        lappend inputs "[$driver getName]/[[$input getMTerm] getName]"
        set net [$input getNet]
    }
    return $inputs
}

# Instance that drives a pin's net
proc clock_driver {pin_name} {
    global block
    foreach term [[[$block findITerm $pin_name] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "nothing drives $pin_name"
}

set lead_buffers 0
foreach group $groups {
    lassign $group macro clock_pins capture_pins
    set name    [clock_group_name $macro]
    set capture [mean_latency $capture_pins slow]

    # Deepest branch on the capture registers' path that lies far enough
    # ahead of them, counting one buffer between the tap and the SRAM
    set tap ""
    foreach input [clock_path_inputs [lindex $capture_pins 0]] {
        set time [clock_latency [get_pins $input] core_clk slow]
        if {$time ne "" && $capture - $time >= $lead_aim + 0.15} {
            set tap [[[$block findITerm $input] getNet] getName]
            break
        }
    }
    if {$tap eq ""} {
        error "no branch lies $lead_aim ns ahead of the capture registers of [$macro getName]"
    }

    lassign [pin_location [lindex $clock_pins 0]] pin_x pin_y
    set box      [$macro getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set offset   [expr {$macro_halo_y + 4.0}]
    set y [expr {$pin_y < $centre_y ? $pin_y - $offset : $pin_y + $offset}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $clock_pins] \
        -location [list $pin_x $y] -buffer_name ${name}_lead -net_name ${name}_lead_clock
    set lead_input [[clock_driver [lindex $clock_pins 0]] findITerm A]
    $lead_input disconnect
    $lead_input connect [$block findNet $tap]
    incr lead_buffers
    estimate_parasitics -placement

    # Delay stages between the lead buffer and the SRAM until the lead is
    # under the window's top
    set stages 0
    set lead [sram_lead $group slow]
    while {$lead > $lead_high - 0.03 && $stages < 6} {
        if {$lead - $lead_stage < $lead_aim - 0.04 && $lead <= $lead_high - 0.01} {
            break
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $clock_pins] \
            -location [list $pin_x $y] -buffer_name ${name}_lead -net_name ${name}_lead_clock
        incr stages
        incr lead_buffers
        estimate_parasitics -placement
        set before $lead
        set lead [sram_lead $group slow]
        set lead_stage [expr {($lead_stage + $before - $lead) / 2}]
    }

    # A last stage that took the lead too far down is made faster
    if {$stages > 0 && $lead < $lead_aim - 0.04} {
        set stage [clock_driver [lindex $clock_pins 0]]
        foreach master {sg13g2_buf_4 sg13g2_buf_8} {
            $stage swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set lead [sram_lead $group slow]
            if {$lead >= $lead_aim - 0.04} {
                break
            }
        }
    }
    puts [format "%-12s tap %-40s stages %d  lead %.3f ns slow" $name $tap $stages $lead]
}
detailed_placement
puts "SRAM lead buffers: $lead_buffers"

# Timing repair must leave the lead branches as they are
set_dont_touch [get_cells sram_g*_lead*]

# -----------------------------------------------------------------------------
# Timing repair with propagated clocks
# -----------------------------------------------------------------------------

# Port delays now count from the mean register clock arrival
set ::clock_tree_built 1
read_constraints_again

estimate_parasitics -placement
report_corner_timing

# Hold into the SRAMs needs 0.1 ns in hand at the fast corner, or sign-off
# extraction takes it away. Setup is repaired to 0.2 ns, because detailed
# routing and extraction take about 0.1 ns from the global-route figure.
layout_hook repair
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_corner_timing
report_checks -path_delay max -group_path_count 3 -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -corner fast -format full_clock_expanded -digits 3
