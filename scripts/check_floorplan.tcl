# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets held against a layout
# -----------------------------------------------------------------------------

source flow/settings.tcl

set layout_def $::env(CHECK_DEF)
set stage      $::env(CHECK_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
    read_lef $lef
}
read_def $layout_def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc outline {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {first second} {
    lassign $first  ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

puts [format "die           %.2f x %.2f um at (%.2f, %.2f)" \
    [microns [$die dx]] [microns [$die dy]] [microns [$die xMin]] [microns [$die yMin]]]
puts [format "core          %.2f x %.2f um at (%.2f, %.2f)" \
    [microns [$core dx]] [microns [$core dy]] [microns [$core xMin]] [microns [$core yMin]]]
set fixed_die  [list 0 0 $die_width $die_height]
set fixed_core [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
foreach {what box fixed} [list die $die $fixed_die core $core $fixed_core] {
    set placed [lmap edge {xMin yMin xMax yMax} { microns [$box $edge] }]
    foreach value $placed expected $fixed {
        if {abs($value - $expected) > 0.0005} {
            fail [format "%s (%s) differs from the fixed outline (%s)" $what \
                [join [lmap v $placed { format %.2f $v }]] [join [lmap v $fixed { format %.2f $v }]]]
            break
        }
    }
}

# The spare cells are the reserve that the flow adds after the floorplan
# step's own stop, so they are counted apart, as that stop counts the
# synthesized netlist alone
set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match ${spare_prefix}* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization   %.1f %% (cells %.0f um2, macros %.0f um2), %.1f %% with the spare cells (%.0f um2)" \
    $utilization $cell_area $macro_area [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}] $spare_area]
if {$stage eq "floorplan" && $utilization > 100 * $max_utilization} {
    fail [format "utilization %.1f %% at the floorplan exceeds %.0f %%" \
        $utilization [expr {100 * $max_utilization}]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "macros        [llength $macros]"
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, not 10"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [outline $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed in place"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "$name has orientation [$inst getOrient]"
    }
    lassign $box x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [outline $other] $box] &&
            [$other getName] > $name} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# No standard cell may stand inside a macro's halo, and no row may run
# through it
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set halos {}
foreach inst $macros {
    lassign [outline $inst] x0 y0 x1 y1
    lappend halos [list [$inst getName] [list \
        [expr {$x0 - $halo_x + 1}] [expr {$y0 - $halo_y + 1}] \
        [expr {$x1 + $halo_x - 1}] [expr {$y1 + $halo_y - 1}]]]
}
foreach row [$block getRows] {
    foreach halo $halos {
        lassign $halo name rect
        if {[overlap [outline $row] $rect]} {
            fail "row [$row getName] runs into the halo of $name"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [outline $inst]
    foreach halo $halos {
        lassign $halo name rect
        if {[overlap $box $rect]} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] stands in the halo of $name"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells stand in macro halos"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set pin_sides {
    {^lane_}                west
    {^core_(clk|rst_n)$}    west
    {^stream_}              east
    {^ring_}                north
    {^(scan_|test_mode$)}   south
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[regexp $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} {
        fail "port $name has no side in the floorplan"
        continue
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
        if {[llength [$bpin getBoxes]] == 0} {
            continue
        }
        lassign [outline $bpin] x0 y0 x1 y1
        if {$x0 <= [$die xMin]} { lappend sides west }
        if {$x1 >= [$die xMax]} { lappend sides east }
        if {$y0 <= [$die yMin]} { lappend sides south }
        if {$y1 >= [$die yMax]} { lappend sides north }
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $signal_layers} {
                fail "port $name has a pin on $layer"
            }
        }
    }
    if {[llength $sides] == 0} {
        fail "port $name has no pin on the die edge"
    } elseif {$sides ne $expected} {
        fail "port $name lies on the [join $sides {, }] edge, not the $expected edge"
    }
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

if {$max_signal_layer ne "TopMetal1" || $min_signal_layer ni {Metal1 Metal2}} {
    fail "the flow routes signals on $min_signal_layer to $max_signal_layer"
}

# Signal routing is bounded by the flow's layer settings above and by the
# tracks, so TopMetal2 must have none. Supply shapes are checked here.
if {[$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal2]] ne "NULL"} {
    fail "TopMetal2 has routing tracks"
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $signal_layers} {
                fail "supply net [$net getName] has a shape on $layer"
                break
            }
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
                fail "supply pin [$bterm getName] lies on [[$shape getTechLayer] getName]"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Spare flops have no clock and stay off the chains
set flops  0
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twin $master]} {
        fail "[$inst getName] is a plain $master"
    } elseif {$master in $scan_flops && [string match ${spare_prefix}* [$inst getName]]} {
        incr spares
    } elseif {$master in $scan_flops} {
        incr flops
    }
}
puts "scan flops    $flops"
puts "spare flops   $spares"
if {$flops == 0} {
    fail "no scan flop in the layout"
}

# Each chain runs from its scan_in port through scan data pins to its
# scan_out port, also through buffers that repair put in. Every scan flop
# lies on exactly one chain, and the core_clk chains are balanced.
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# Chains are stitched after global placement
if {$stage eq "placed"} {
    set chained {}
    set lengths {}
    set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set ending ""
        while {$net ne "NULL" && $length <= $flops} {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                fail "chain $chain forks or stops after $length flops"
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set ending $object
                break
            }
            dict incr chained [$object getName]
            incr length
            set net [[$object findITerm Q] getNet]
        }
        if {$ending ne "scan_out\[$chain\]"} {
            fail "chain $chain does not end on scan_out\[$chain\]"
        }
        lappend lengths $length
        puts [format "scan chain %2d  %6d flops" $chain $length]
    }
    if {[dict size $chained] != $flops} {
        fail "[expr {$flops - [dict size $chained]}] scan flops lie on no chain"
    }
    dict for {name count} $chained {
        if {$count > 1} {
            fail "$name lies on $count chains"
        }
    }
    set core_lengths [lrange $lengths 0 end-1]
    if {[llength $core_lengths]} {
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        set longest  [tcl::mathfunc::max {*}$core_lengths]
        if {$longest > 1.1 * $shortest} {
            fail "core_clk chains run from $shortest to $longest flops, over 10% apart"
        }
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
    puts "floorplan check: $failures failure(s) in $layout_def"
    exit 1
}
puts "floorplan check: pass ($layout_def)"
exit 0
