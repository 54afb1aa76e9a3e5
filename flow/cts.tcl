# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock groups and timing repair
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_groups.tcl
source flow/area_recovery.tcl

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
# Clock trees
# -----------------------------------------------------------------------------

# Each SRAM and the registers that capture its read data
set groups [sram_groups $block]

# Each SRAM's clock pins get a lead buffer on their gate's net before the
# tree is built, so that the tree builder sees its load on the gate. The
# buffer stands at the gate, and a 2P macro's two clock pins share it.
foreach group $groups {
    lassign $group macro clock_pins capture_pins
    set name [clock_group_name $macro]
    set gate_net [[$block findITerm [lindex $clock_pins 0]] getNet]
    foreach term [$gate_net getITerms] {
        if {[$term isOutputSignal]} {
            lassign [pin_location "[[$term getInst] getName]/[[$term getMTerm] getName]"] gate_x gate_y
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $clock_pins] \
        -location [list $gate_x $gate_y] -buffer_name ${name}_lead -net_name ${name}_lead_clock
}
set_dont_touch [get_cells sram_g*_lead*]
detailed_placement

# The kit's fanout limit of 8 holds on clock nets too. The tree builder's
# skew estimate falls short of what routing adds, so it aims at 60 ps to
# keep each lane within 150 ps once routed. Buffers alone keep every tree
# net in the clock's own polarity, so that any of them can feed an SRAM.
# A leaf drives at most eight clock pins, which drive 2 or 4 carries, so
# the larger buffers stay in the levels above.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    -sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4} \
    -max_skew 0.06

report_cts
unset_dont_touch [get_cells sram_g*_lead*]

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------

# The read path misses the period by up to 0.41 ns on shared clock timing, so
# each SRAM's clock pins are moved off the balanced leaves onto a branch
# higher up the path to its capture registers, below their gate, through a
# lead buffer at the tap. The capture registers stay balanced with the logic
# behind them, and only the tree below the tap is unshared. Delay stages
# beside the macro then trim the lead into its window.
set lead_aim   0.53

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_latency {pins scene} {
    set times [lmap pin $pins {clock_latency [get_pins $pin] core_clk $scene}]
    if {"" in $times} {
        error "core_clk does not reach every pin of $pins"
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Inputs of the tree buffers above a pin, nearest first, as full pin names.
# The walk ends at the clock gate, so that the SRAM stays gated with its
# capture registers.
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
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        lappend inputs "[$driver getName]/[[$input getMTerm] getName]"
        set net [$input getNet]
    }
    return $inputs
}

# Loads on a net. The kit's fanout limit holds on clock nets too, so a tap
# must have room for one more load: the lead buffer.
set max_fanout 8

proc net_loads {name} {
    global block
    set loads 0
    foreach term [[$block findNet $name] getITerms] {
        if {![$term isOutputSignal]} {
            incr loads
        }
    }
    expr {$loads + [llength [[$block findNet $name] getBTerms]]}
}

set lead_buffers 0
foreach group $groups {
    lassign $group macro clock_pins capture_pins
    set name    [clock_group_name $macro]
    set capture [mean_latency $capture_pins slow]

    # Deepest branch common to every capture register's path that lies far
    # enough ahead of them, counting one buffer between the tap and the SRAM
    set shared {}
    foreach pin $capture_pins {
        foreach input [clock_path_inputs $pin] {
            dict incr shared [[[$block findITerm $input] getNet] getName]
        }
    }
    set tap ""
    set top ""
    foreach input [clock_path_inputs [lindex $capture_pins 0]] {
        set net [[[$block findITerm $input] getNet] getName]
        if {[dict get $shared $net] != [llength $capture_pins]} {
            continue
        }
        set time [clock_latency [get_pins $input] core_clk slow]
        if {$time eq ""} {
            continue
        }
        set top $net
        if {$tap eq "" && $capture - $time >= $lead_aim + 0.15 && [net_loads $net] < $max_fanout} {
            set tap $net
        }
    }
    if {$top eq ""} {
        error "the capture registers of [$macro getName] share no branch below their gate"
    }
    if {$tap eq ""} {
        puts "note: no branch lies $lead_aim ns ahead of the capture registers of [$macro getName]; the gate's own net is taken"
        set tap $top
    }

    # The lead buffer stands at the tap's driver, so the tap takes one short
    # input and the wire to the macro hangs on the lead buffer alone
    foreach term [[$block findNet $tap] getITerms] {
        if {[$term isOutputSignal]} {
            lassign [pin_location "[[$term getInst] getName]/[[$term getMTerm] getName]"] tap_x tap_y
        }
    }

    lassign [pin_location [lindex $clock_pins 0]] pin_x pin_y
    set box      [$macro getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set offset   [expr {$macro_halo_y + 4.0}]
    set y [expr {$pin_y < $centre_y ? $pin_y - $offset : $pin_y + $offset}]
    # The tree builder may have put buffers behind the lead buffer. They are
    # taken out and the SRAM's clock pins go back onto the lead buffer's net.
    set lead_buffer [clock_driver [lindex $clock_pins 0]]
    while {![string match ${name}_lead* [$lead_buffer getName]]} {
        set lead_buffer [clock_driver "[$lead_buffer getName]/A"]
    }
    set lead_net [[$lead_buffer findITerm X] getNet]
    set below {}
    set nets [list $lead_net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            lappend below $inst
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    if {[llength $below] > 0} {
        foreach pin $clock_pins {
            set iterm [$block findITerm $pin]
            $iterm disconnect
            $iterm connect $lead_net
        }
        set outputs [lmap inst $below {[$inst findITerm X] getNet}]
        foreach inst $below {
            odb::dbInst_destroy $inst
        }
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
        puts "$name: [llength $below] tree buffers behind the lead buffer taken out"
    }
    if {[[[$lead_buffer findITerm A] getNet] getName] ne $tap} {
        set lead_input [$lead_buffer findITerm A]
        $lead_input disconnect
        $lead_input connect [$block findNet $tap]
        place_inst -name [$lead_buffer getName] -location [list $tap_x $tap_y] -status PLACED
    }
    incr lead_buffers
    estimate_parasitics -placement

    set stages [trim_sram_lead $group {estimate_parasitics -placement} 0.03 0.05]
    lassign [sram_lead $group slow] least most
    puts [format "%-12s tap %-40s stages %d  lead %.3f to %.3f ns slow" $name $tap $stages $least $most]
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
# extraction takes it away, and other ends 0.05 ns. Setup is repaired to
# 0.2 ns, because detailed routing and extraction take about 0.1 ns from the
# global-route figure.
layout_hook repair
repair_timing -setup -setup_margin 0.2
guard_sram_hold 0.05
repair_timing -hold -hold_margin 0.05

# Repair sizes up on the worst paths and leaves the larger cells where
# slack has since come back. The floors are the repair margins.
recover_area 0.2 0.05 0.5 3
guard_sram_hold 0.0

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
