# -----------------------------------------------------------------------------
# spare_cells.tcl
# Fixed groups of tied spare cells on a regular grid
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/2_3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc overlaps {first second} {
    lassign $first  ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grown {box dx dy} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# -----------------------------------------------------------------------------
# Group shape
# -----------------------------------------------------------------------------

# Inputs of the group in cell order, split into those tied high and low
set high_pins {}
set low_pins  {}
foreach row $spare_rows {
    foreach {name master_name} $row {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name is not in the library"
        }
        set high [expr {[dict exists $spare_high_pins $master_name] ?
                        [dict get $spare_high_pins $master_name] : {}}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] in $high} {
                lappend high_pins [list $name [$mterm getName]]
            } else {
                lappend low_pins [list $name [$mterm getName]]
            }
        }
    }
}
set group_rows {}
set tie_cells  {}
foreach row $spare_rows kind {low high} {
    set master_name [lindex [set tie_$kind] 0]
    set name [string map {sg13g2_ {}} $master_name]
    dict set tie_cells $kind $name
    lappend group_rows [concat [list $name $master_name] $row]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach row $group_rows {
    set width 0
    foreach {name master_name} $row {
        incr width [[$db findMaster $master_name] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set core   [box_list [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set margin [expr {round($spare_margin * $dbu)}]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]

set keep_outs {}

# Macros with their halos, and the channels between neighbours of a row
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [box_list [$inst getBBox]]
        dict lappend keep_outs macro [grown [lindex $macros end] $halo_x $halo_y]
    }
}
foreach left $macros {
    foreach right $macros {
        lassign $left  lx0 ly0 lx1 ly1
        lassign $right rx0 ry0 rx1 ry1
        if {$rx0 <= $lx1 || $rx0 - $lx1 > $widest_channel * $dbu || $ly0 >= $ry1 || $ry0 >= $ly1} {
            continue
        }
        set between 0
        foreach other $macros {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox0 >= $lx1 && $ox1 <= $rx0 && $oy0 < $ly1 && $ly0 < $oy1} {
                set between 1
            }
        }
        if {!$between} {
            dict lappend keep_outs channel [list $lx1 [expr {min($ly0, $ry0) - $halo_y}] \
                $rx0 [expr {max($ly1, $ry1) + $halo_y}]]
        }
    }
}

# Channel mouths and any other placement blockage
foreach blockage [$block getBlockages] {
    dict lappend keep_outs mouth [box_list [$blockage getBBox]]
}

# TopMetal1 straps, which carry the via stacks down to the rails. A group
# keeps one site clear of them, the others the spare margin.
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1" &&
                [$shape getDX] < [$shape getDY]} {
                dict set straps [$shape xMin] [list [$shape xMin] $core_y0 [$shape xMax] $core_y1]
            }
        }
    }
}
if {[dict size $straps] < 2} {
    error "no TopMetal1 straps to align the spare groups with"
}
dict lappend keep_outs strap {*}[dict values $straps]

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Each column stands in the middle of the gap east of a strap, on the
# nearest site
set strap_edges [lsort -integer [dict keys $straps]]
set strap_width [expr {[lindex [dict get $straps [lindex $strap_edges 0]] 2] - [lindex $strap_edges 0]}]
set strap_space [expr {[lindex $strap_edges 1] - [lindex $strap_edges 0]}]
set gap_width   [expr {$strap_space - $strap_width}]
if {$group_width > $gap_width - 2 * $site_width} {
    error "a spare group of [expr {double($group_width) / $dbu}] um does not fit between the straps"
}
set first_x [expr {[lindex $strap_edges 0] + $strap_width + ($gap_width - $group_width) / 2}]
set column_pitch [expr {$spare_strap_spaces * $strap_space}]
set row_pitch    [expr {$spare_row_pitch * $row_height}]
set first_y      [expr {$core_y0 + ($spare_row_pitch / 2) * $row_height}]

# Row pieces by height
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_piece {y x0 x1} {
    global row_pieces
    if {![dict exists $row_pieces $y]} {
        return ""
    }
    foreach piece [dict get $row_pieces $y] {
        lassign $piece px0 px1 orient
        if {$px0 <= $x0 && $px1 >= $x1} {
            return $orient
        }
    }
    return ""
}

set sites   {}
set skipped {}
set columns 0
set rows    0
for {set y $first_y} {$y + $group_height <= $core_y1} {incr y $row_pitch} {
    set column 0
    for {set grid_x $first_x} {$grid_x + $group_width <= $core_x1} {incr grid_x $column_pitch} {
        set x [expr {$core_x0 + round(double($grid_x - $core_x0) / $site_width) * $site_width}]
        set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
        set reason ""
        dict for {kind boxes} $keep_outs {
            set clearance [expr {$kind eq "strap" ? $site_width : $margin}]
            foreach keep_out $boxes {
                if {[overlaps [grown $box $clearance $clearance] $keep_out]} {
                    set reason $kind
                    break
                }
            }
            if {$reason ne ""} {
                break
            }
        }
        set orients {}
        if {$reason eq ""} {
            for {set index 0} {$index < [llength $group_rows]} {incr index} {
                set orient [row_piece [expr {$y + $index * $row_height}] $x [expr {$x + $group_width}]]
                if {$orient eq ""} {
                    set reason row
                    break
                }
                lappend orients $orient
            }
        }
        if {$reason eq ""} {
            lappend sites [list $rows $column $x $y $orients]
        } else {
            dict incr skipped $reason
        }
        incr column
    }
    set columns [expr {max($columns, $column)}]
    incr rows
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

foreach site $sites {
    lassign $site row column x y orients
    set prefix [format "%s%02d_%02d" $spare_prefix $row $column]

    set cells {}
    foreach cell_row $group_rows orient $orients {
        set cursor $x
        foreach {name master_name} $cell_row {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $cursor $y
            $inst setPlacementStatus LOCKED
            dict set cells $name $inst
            incr cursor [$master getWidth]
        }
        incr y $row_height
    }

    foreach kind {low high} {
        set net [odb::dbNet_create $block ${prefix}_$kind]
        [[dict get $cells [dict get $tie_cells $kind]] findITerm [lindex [set tie_$kind] 1]] connect $net
        foreach pin [set ${kind}_pins] {
            lassign $pin name mterm
            [[dict get $cells $name] findITerm $mterm] connect $net
        }
    }
}

global_connect

# Repair and resizing must leave the groups as they stand
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[set net [$iterm getNet]] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "spare grid         %d rows x %d columns, pitch %.2f x %.2f um" $rows $columns \
    [expr {double($column_pitch) / $dbu}] [expr {double($row_pitch) / $dbu}]]
puts [format "group size         %.2f x %.2f um, %d inputs tied high and %d low" \
    [expr {double($group_width) / $dbu}] [expr {double($group_height) / $dbu}] \
    [llength $high_pins] [llength $low_pins]]
puts "spare groups       [llength $sites]"
dict for {reason count} $skipped {
    puts [format "skipped, %-9s %d" $reason $count]
}
set by_master {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        dict incr by_master [[$inst getMaster] getName]
    }
}
foreach master [lsort [dict keys $by_master]] {
    puts [format "%-20s %5d" $master [dict get $by_master $master]]
}
if {[llength $sites] == 0} {
    error "no spare group found room"
}

write_db  $build_dir/2_4_spares.odb
write_def $build_dir/2_floorplan.def
