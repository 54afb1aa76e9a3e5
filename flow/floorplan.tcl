# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro rows, keep-outs and pins of gimpo_det
# -----------------------------------------------------------------------------

source flow/settings.tcl

# Views and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $synth_netlist
link_design $design
read_sdc flow/constraints/gimpo_det.sdc
source $rc_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, because the swap
# follows the floorplan and the starting utilization is that of the
# scan netlist
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cell area    %10.0f um2" $cell_area]
puts [format "macro area   %10.0f um2" $macro_area]
puts [format "core         %10.2f x %.2f um" $core_width $core_height]
puts [format "die          %10.2f x %.2f um" $die_width $die_height]
puts [format "utilization  %10.1f %%" [expr {100 * $utilization}]]

# The outline is fixed, so a netlist that has outgrown it stops here
if {$utilization > $max_utilization} {
    error [format "starting utilization %.1f %% exceeds %.0f %%" \
        [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}
if {abs($core_width + 2 * $core_margin - $die_width) > 0.001 ||
    abs($core_height + 2 * $core_margin - $die_height) > 0.001} {
    error "die and core sizes in the settings disagree with the core margin"
}

foreach lib [[ord::get_db] getLibs] {
    if {[set site_object [$lib findSite $site]] ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

# Metal1 to Metal5 take the cells' own grid (0.48 um across, 0.42 um up)
# in place of the layer pitches, which miss it. TopMetal2 gets no tracks
# because it belongs to the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

# Lane 0 fills the south half and lane 1 the north half as its mirror. Each
# lane has an edge row on the die edge and a spine row at the centre, and
# every row faces its pins into the lane's logic band. The decimator SRAMs
# stand at the west end beside the lane inputs, the engine SRAMs to the
# east with S2 centred over S0 and S1, and the east end stays open for the
# readout and the ring and test pins.
set core_box    [$block getCoreArea]
set core_left   [expr {double([$core_box xMin]) / $dbu}]
set core_right  [expr {double([$core_box xMax]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_top    [expr {double([$core_box yMax]) / $dbu}]
set centre_y    [expr {($core_bottom + $core_top) / 2}]

# Macros by lane and wrapper
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.(u_\w+\.u_\w+)\.u_macro$} $name -> lane wrapper]} {
        error "macro $name lies outside the lanes"
    }
    set expected [expr {[string match u_dec.* $wrapper] ? $sram_2p : $sram_1p}]
    if {[$master getName] ne $expected} {
        error "macro $name is a [$master getName], not a $expected"
    }
    dict set macros $lane $wrapper $inst
    dict set width [$master getName] [expr {double([$master getWidth]) / $dbu}]
}

# Row positions
proc on_site {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}

set width_2p [dict get $width $sram_2p]
set width_1p [dict get $width $sram_1p]
set x_dec    [on_site [expr {$core_left + $macro_west_gap}]]
set x_s1     [on_site [expr {$core_right - $macro_east_gap - $width_1p}]]
set x_s0     [on_site [expr {($x_dec + $width_2p + $x_s1 - $width_1p) / 2}]]
set x_s2     [on_site [expr {($x_s0 + $x_s1) / 2}]]
set macro_rows [list \
    u_dec.u_d0    [list edge  $x_dec] \
    u_dec.u_d1    [list spine $x_dec] \
    u_engine.u_s0 [list edge  $x_s0] \
    u_engine.u_s1 [list edge  $x_s1] \
    u_engine.u_s2 [list spine $x_s2]]

# Placement by lane and row
set placed {}
set boxes  {}
dict for {lane wrappers} $macros {
    dict for {wrapper inst} $wrappers {
        set name [$inst getName]
        if {![dict exists $macro_rows $wrapper]} {
            error "macro $name has no place in the floorplan"
        }
        lassign [dict get $macro_rows $wrapper] row x
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]

        # Pins lie on the bottom edge in R0, so MX turns them north
        switch $lane,$row {
            0,edge  { set y $core_bottom;                                 set orient MX }
            0,spine { set y [expr {$centre_y - $spine_gap / 2 - $height}]; set orient R0 }
            1,edge  { set y [expr {$core_top - $height}];                 set orient R0 }
            1,spine { set y [expr {$centre_y + $spine_gap / 2}];          set orient MX }
            default { error "macro $name belongs to lane $lane, which the floorplan lacks" }
        }
        set y [expr {round($y * 200) / 200.0}]

        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        set box [list $x $y [expr {$x + [dict get $width [[$inst getMaster] getName]]}] [expr {$y + $height}]]
        lappend placed [list $name {*}$box $lane $row]
        dict set boxes $lane $wrapper $box
    }
}

# Neighbours in a row must leave a halo on both sides of the gap
foreach first $placed {
    foreach second $placed {
        lassign $first  name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {$name_a >= $name_b} {
            continue
        }
        if {$ax0 < $bx1 + 2 * $macro_halo_x && $bx0 < $ax1 + 2 * $macro_halo_x &&
            $ay0 < $by1 && $by0 < $ay1} {
            error "macros $name_a and $name_b are closer than two halos; the core is too narrow for the rows"
        }
    }
}

# -----------------------------------------------------------------------------
# Rows, halos and channel blockages
# -----------------------------------------------------------------------------

# Rows are cut a halo wide around each macro, which also empties the gap
# between the two spine rows. Row pieces narrower than a channel go too,
# because no supply strap is sure to reach them.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $channel_width

# Where a channel between two macros of a row opens into the logic band,
# the wires that leave the SRAM pins crowd. A soft blockage in front of
# each mouth keeps global placement out and lets legalization pass.
set row_spans {}
foreach macro $placed {
    lassign $macro name x0 y0 x1 y1 lane row
    dict lappend row_spans "$lane $row" [list $x0 $y0 $x1 $y1]
}
foreach {key spans} $row_spans {
    lassign $key lane row
    set spans [lsort -real -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
        lassign [lindex $spans [expr {$index - 1}]] left_x0 left_y0 left_x1 left_y1
        lassign [lindex $spans $index] right_x0 right_y0 right_x1 right_y1
        if {$right_x0 - $left_x1 > $widest_channel} {
            continue
        }
        if {"$lane $row" in {"0 edge" "1 spine"}} {
            set mouth_y0 [expr {max($left_y1, $right_y1) + $macro_halo_y}]
            set mouth_y1 [expr {$mouth_y0 + $mouth_depth}]
        } else {
            set mouth_y1 [expr {min($left_y0, $right_y0) - $macro_halo_y}]
            set mouth_y0 [expr {$mouth_y1 - $mouth_depth}]
        }
        set blockage [odb::dbBlockage_create $block \
            [expr {round($left_x1 * $dbu)}]  [expr {round($mouth_y0 * $dbu)}] \
            [expr {round($right_x0 * $dbu)}] [expr {round($mouth_y1 * $dbu)}]]
        $blockage setSoft
    }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The block drops into the chip where release 1.1 sits, so every signal pin
# takes its release 1.1 layer, shape and place from the drop-in footprint:
# lane pins on the west edge between each lane's decimator SRAMs, core_clk
# and core_rst_n at the middle of the west edge, stream pins at the middle
# of the east edge, ring pins north-east and test pins south-east.
set footprint [open flow/drop_in_1.1.toml]
set placed_pins 0
foreach line [split [read $footprint] \n] {
    if {![regexp {name = "([^"]+)",.* layer = "(\w+)", rect = \[([-0-9.]+), ([-0-9.]+), ([-0-9.]+), ([-0-9.]+)\], position = \[([-0-9.]+), ([-0-9.]+)\]} \
              $line -> name layer x0 y0 x1 y1 x y]} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed_pins
}
close $footprint

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
        incr signal_pins
    }
}
if {$placed_pins != $signal_pins} {
    error "the drop-in footprint places $placed_pins pins, the netlist has $signal_pins"
}
puts "signal pins placed from the drop-in footprint: $placed_pins"

write_db $build_dir/2_1_floorplan.odb
