# -----------------------------------------------------------------------------
# layout_checks.tcl
# Checks that stop the routed flow
# -----------------------------------------------------------------------------

set layout_failures {}
set pending_file    signoff/pending

proc layout_fail {message} {
    global layout_failures
    puts "FAIL: $message"
    lappend layout_failures $message
}

# Rows of signoff/pending for this design, as CHECK or CHECK:ITEM patterns
proc pending_items {} {
    global design pending_file
    set items {}
    if {![file exists $pending_file]} {
        return $items
    }
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^([^:\s]+):(\S+)} [string trim $line] -> name item] &&
            [string match $name $design]} {
            lappend items $item
        }
    }
    close $channel
    return $items
}

# A row names a whole check, or an item with * as a wildcard
proc is_pending {item} {
    set check [lindex [split $item :] 0]
    foreach row [pending_items] {
        if {$row eq $check || [string match $row $item]} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

proc grid_pitches {lines} {
    set pitches {}
    foreach first [lrange $lines 0 end-1] second [lrange $lines 1 end] {
        dict set pitches [expr {$second - $first}] 1
    }
    return [dict keys $pitches]
}

proc check_tracks {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        if {$grid eq "NULL"} {
            error "$layer has no routing tracks"
        }
        set x_pitches [grid_pitches [$grid getGridX]]
        set y_pitches [grid_pitches [$grid getGridY]]
        if {$x_pitches ne [expr {round(0.48 * $dbu)}] || $y_pitches ne [expr {round(0.42 * $dbu)}]} {
            error "$layer tracks have pitches $x_pitches x $y_pitches, not the cells' grid"
        }
    }
    if {[$block findTrackGrid [$tech findLayer TopMetal2]] ne "NULL"} {
        error "TopMetal2 has routing tracks"
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Reads both modes and fails on any name in them that matches nothing
proc read_checked_views {} {
    with_output_to_variable messages {
        read_corner_views
    }
    puts -nonewline $messages
    foreach line [split $messages \n] {
        if {[regexp {^\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)} $line]} {
            layout_fail "constraint: [string trim $line]"
        }
    }
}

# An endpoint that check_setup finds without a clocked check still counts
# as constrained where a set_max_delay bounds every path into it, as the
# functional constraints do for the scan inputs
proc check_constrained {} {
    foreach mode {func shift} {
        set_mode $mode
        with_output_to_variable report {
            check_setup -verbose -unconstrained_endpoints
        }
        set bounded 0
        set open    0
        foreach line [split $report \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set pattern [string map {[ \\[ ] \\]} $name]
            set endpoint [get_ports -quiet $pattern]
            if {[llength $endpoint] == 0} {
                set endpoint [get_pins -quiet $pattern]
            }
            with_output_to_variable paths {
                report_checks -path_delay max -to $endpoint -format end
            }
            if {[regexp {max_delay/setup group path delay} $paths] && [regexp {\(MET\)|\(VIOLATED\)} $paths]} {
                incr bounded
            } else {
                incr open
                puts "unconstrained endpoint in mode $mode: $name"
            }
        }
        if {$bounded > 0} {
            puts "$bounded endpoints in mode $mode have no clocked check and are bounded by set_max_delay"
        }
        if {$open > 0 || ([regexp {There are (\d+) unconstrained} $report -> count] && $count > $bounded + $open)} {
            layout_fail "unconstrained endpoints in mode $mode"
        }
    }
    set_mode func
}

# -----------------------------------------------------------------------------
# Macros and supplies
# -----------------------------------------------------------------------------

proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            layout_fail "macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            layout_fail "macro $name is turned to [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            layout_fail "macro $name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            layout_fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other getName] > $name &&
                [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                layout_fail "macro $name overlaps [$other getName]"
            }
        }
    }
}

# Every supply pin of every instance must sit on VDD or VSS
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                incr open
                if {$open <= 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
            }
        }
    }
    if {$open > 0} {
        layout_fail "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            layout_fail "power grid $net: $message"
        }
    }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# A signal net with two or more pins must carry wire
proc check_routed {} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 10} {
                puts "net [$net getName] is not routed"
            }
        }
    }
    if {$unrouted > 0} {
        layout_fail "$unrouted nets are not routed"
    }
}

# Router markers by rule and layer. Each may stand only if signoff/pending
# lists it as routing:rules/RULE/LAYER.
proc check_router_drc {report} {
    if {![file exists $report]} {
        layout_fail "no router DRC report $report"
        return
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set counts {}
    set rule ""
    foreach line [split $text \n] {
        if {[regexp {violation type:\s*(.+)$} $line -> rule]} {
            set rule [string map {" " _} [string trim $rule]]
        } elseif {[regexp {on Layer (\S+)} $line -> layer] && $rule ne ""} {
            dict incr counts rules/$rule/$layer
            set rule ""
        }
    }
    set total 0
    dict for {item count} $counts {
        incr total $count
        if {[is_pending routing:$item]} {
            puts "router DRC $item: $count, listed in $::pending_file"
        } else {
            layout_fail "router DRC $item: $count"
        }
    }
    puts "router DRC markers: $total"
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Worst slack over all scenes in ns, max for setup or min for hold
proc worst_slack {side} {
    with_output_to_variable report {
        report_worst_slack -$side -digits 4
    }
    if {![regexp {(-?\d+\.\d+)} $report -> slack]} {
        error "no worst $side slack: $report"
    }
    return $slack
}

# Worst setup and hold slack of each scene, as sign-off names them
proc check_slack {} {
    foreach {scene mode corner} {
        slow       func  slow
        fast       func  fast
        shift_slow shift slow
        shift_fast shift fast
    } {
        foreach {check kinds} {
            setup {-max_delay -recovery -clock_gating_setup}
            hold  {-min_delay -removal -clock_gating_hold}
        } {
            with_output_to_variable report {
                report_check_types -scenes $scene {*}$kinds -digits 3
            }
            set worst ""
            foreach line [split $report \n] {
                if {[regexp {\s(-?\d+\.\d+)\s*$} $line -> slack]} {
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            if {$worst eq ""} {
                layout_fail "no $check slack in scene $scene"
                continue
            }
            puts [format "%-6s %-11s %8.3f ns" $check $scene $worst]
            if {$worst < 0} {
                if {[is_pending slack:$check/$mode/$corner]} {
                    puts "$check/$mode/$corner misses, listed in $::pending_file"
                } else {
                    layout_fail [format "%s slack %.3f ns in mode %s at %s" $check $worst $mode $corner]
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

proc layout_verdict {stage} {
    global layout_failures
    if {[llength $layout_failures] > 0} {
        error "$stage: [llength $layout_failures] check(s) failed: [join $layout_failures {; }]"
    }
    puts "$stage: all checks pass"
}
