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
# Useful skew on SRAM capture registers
# -----------------------------------------------------------------------------

# The read path has about 0.1 ns to spare, so the capture registers are
# clocked after their SRAM. Each stage puts one more buffer in front of the
# capture registers of every leaf net, and a group takes stages until the
# estimate reaches the target. The tree alone leaves 0 to 0.15 ns between
# them, depending on how it balanced the group, so a fixed count of stages
# could leave some groups outside 0.1 to 0.3 ns.
set skew_target 0.15
set skew_stages 0

proc add_skew_stage {group} {
    global block skew_stages
    lassign $group macro clock_pins capture_pins
    set name [clock_group_name $macro]
    set leaves {}
    foreach pin $capture_pins {
        dict lappend leaves [[[$block findITerm $pin] getNet] getName] $pin
    }
    dict for {net pins} $leaves {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] \
            -buffer_name ${name}_skew -net_name ${name}_capture
        incr skew_stages
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set pass 0} {$pass < 3} {incr pass} {
    set short {}
    foreach group $groups {
        set skew [capture_skew $group slow]
        puts [format "pass %d  %-12s capture skew %.3f ns" $pass [clock_group_name [lindex $group 0]] $skew]
        if {$skew < $skew_target} {
            lappend short $group
        }
    }
    if {[llength $short] == 0} {
        break
    }
    foreach group $short {
        add_skew_stage $group
    }
    estimate_parasitics -placement
}
puts "useful skew buffers: $skew_stages"

# Timing repair must leave the skew stages as they are
set_dont_touch [get_cells sram_g*_skew*]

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
