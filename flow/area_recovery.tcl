# -----------------------------------------------------------------------------
# area_recovery.tcl
# Downsizing of repaired logic by query, within slack floors
# -----------------------------------------------------------------------------

# Smaller sizes of a cell's own function, nearest first. Sizes of one
# function share the name up to the drive suffix and have the same pins.
proc smaller_sizes {master} {
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> family drive]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> size] && $size < $drive} {
            lappend sizes [list $size $name]
        }
    }
    return [lmap entry [lsort -integer -decreasing -index 0 $sizes] {lindex $entry 1}]
}

proc cell_area {master} {
    get_property [lindex [get_lib_cells */$master] 0] area
}

# Worst setup and hold slack over a cell's pins and the outputs that drive
# its inputs, across every scene. A smaller cell loads its drivers less, so
# their other loads see an earlier edge, and the drivers' own slack covers
# every path through them.
proc cell_slacks {inst} {
    set setup INF
    set hold  INF
    set pins [get_pins -of_objects $inst]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
    }
    foreach pin $pins {
        set late  [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {$late ne "INF" && ($setup eq "INF" || $late < $setup)} {
            set setup $late
        }
        if {$early ne "INF" && ($hold eq "INF" || $early < $hold)} {
            set hold $early
        }
    }
    return [list $setup $hold]
}

# Worst slew on a cell's outputs
proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc within_floors {slacks setup_floor hold_floor} {
    lassign $slacks setup hold
    expr {($setup eq "INF" || $setup >= $setup_floor) && ($hold eq "INF" || $hold >= $hold_floor)}
}

# Slew, capacitance and fanout limits on every net of a cell
proc limits_met {inst} {
    foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set report [report_check_types -max_slew -max_capacitance -max_fanout \
                        -net $net -violators -digits 3]
        if {[string match *VIOLATED* $report]} {
            return 0
        }
    }
    return 1
}

# Cells left out of the query: the clock network with its gates, lead and
# balance stages, hold-repair cells, registers, spare and tie cells, port
# buffers, anything held by dont_touch, and the logic that feeds an SRAM
# input, whose hold at the slow corner has the least room of the block.
proc recovery_exclusions {} {
    set excluded [dict create]

    set macro_inputs {}
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                lappend macro_inputs $pin
            }
        }
    }
    puts "recovery: [llength $macro_inputs] SRAM inputs"
    foreach inst [get_fanin -to $macro_inputs -only_cells -flat] {
        dict set excluded [get_full_name $inst] sram_cone
    }

    set block [ord::get_db_block]
    foreach inst [get_cells -hierarchical *] {
        set name [get_full_name $inst]
        if {[dict exists $excluded $name]} {
            continue
        }
        set cell [get_property $inst ref_name]
        if {[get_property $inst is_sequential] || [get_property $inst is_macro]} {
            dict set excluded $name register
        } elseif {[[$block findInst $name] isDoNotTouch]} {
            dict set excluded $name dont_touch
        } elseif {[regexp {^(spare_g|hold|input|output|clkbuf|.*_balance|.*_lead)} $name]} {
            dict set excluded $name named
        } elseif {[regexp {^sg13g2_(tie|slgcp|antenna|fill|decap)} $cell]} {
            dict set excluded $name kind
        } else {
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin is_clock]} {
                    dict set excluded $name clock
                    break
                }
            }
        }
    }
    return $excluded
}

# One pass over the cells that are not excluded, each taken one size step
# down at a time, up to the given number of steps, while its slacks stay
# above the floors and its nets within their limits. The floors are checked
# after each change, on the cell's own pins, which every path through it
# passes. An output may not get slower than the slew ceiling or its slew
# before, whichever is more, because the sign-off timer parts from the
# flow's by up to 0.2 ns on nets with slews near 2 ns (run A4).
proc recover_area {setup_floor hold_floor slew_ceiling steps} {
    set excluded [recovery_exclusions]
    set counts [dict create]
    dict for {name reason} $excluded {
        dict incr counts $reason
    }
    puts "recovery: left out [dict size $excluded] cells ($counts)"

    set tried   0
    set reduced 0
    set saved   0.0
    foreach inst [get_cells -hierarchical *] {
        set name [get_full_name $inst]
        if {[dict exists $excluded $name]} {
            continue
        }
        set master [get_property $inst ref_name]
        set sizes  [smaller_sizes $master]
        if {[llength $sizes] == 0} {
            continue
        }
        if {![within_floors [cell_slacks $inst] $setup_floor $hold_floor]} {
            continue
        }
        incr tried
        set kept $master
        set slew_bound [expr {max($slew_ceiling, [output_slew $inst])}]
        foreach size [lrange $sizes 0 [expr {$steps - 1}]] {
            replace_cell $inst $size
            if {[within_floors [cell_slacks $inst] $setup_floor $hold_floor] && [limits_met $inst]
                && [output_slew $inst] <= $slew_bound} {
                set kept $size
            } else {
                replace_cell $inst $kept
                break
            }
        }
        if {$kept ne $master} {
            incr reduced
            set saved [expr {$saved + [cell_area $master] - [cell_area $kept]}]
        }
    }
    puts [format "recovery: %d cells tried, %d downsized, %.1f um2 saved" $tried $reduced $saved]
    return $saved
}
