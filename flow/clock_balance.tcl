# -----------------------------------------------------------------------------
# clock_balance.tcl
# Delay stages that end each lane's clock branches together
# -----------------------------------------------------------------------------

# Stage sets tried ahead of a unit, driver side first, fewest stages first
set balance_configs {
    {}
    {sg13g2_buf_1} {sg13g2_buf_2} {sg13g2_buf_4} {sg13g2_buf_8}
    {sg13g2_buf_2 sg13g2_buf_1} {sg13g2_buf_2 sg13g2_buf_2}
    {sg13g2_buf_2 sg13g2_buf_4} {sg13g2_buf_2 sg13g2_buf_8}
}
set balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Driver of a net, or NULL
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# Balance stages above a net, nearest first
proc balance_stages {net} {
    set stages {}
    set driver [net_driver $net]
    while {$driver ne "NULL" && [string match *_balance* [$driver getName]]} {
        lappend stages $driver
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    return $stages
}

# Gates that drive other gates, by name
proc parent_gates {block} {
    set parents [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set parent [lindex [clock_source [$inst findITerm CLK]] 1]
        if {$parent ne "NULL"} {
            dict set parents [$parent getName] 1
        }
    }
    return $parents
}

# The units that the balance moves in one lane: each gate with every
# register below it, and the lane's ungated registers on each leaf net.
# A unit gate with fine gates below it is never moved as a whole, so its
# own registers are taken leaf by leaf like the ungated ones. A unit's
# stages stand ahead of its load pins, and its probe pins tell how far the
# stages move it.
proc lane_units {block lane} {
    set units {}
    set leaves [dict create]
    set below_parent [dict create]
    set parents [parent_gates $block]

    lassign [register_branches $block {}] branches spares
    dict for {key pins} $branches {
        lassign $key clock region branch part
        if {$clock ne "core_clk" || $region ne $lane} {
            continue
        }
        set gate [lindex [clock_source [$block findITerm [lindex $pins 0]]] 1]
        if {$branch eq "ungated" || [dict exists $parents [$gate getName]]} {
            foreach pin $pins {
                set net [[[$block findITerm $pin] getNet] getName]
                dict lappend leaves $net $pin
                if {$branch ne "ungated"} {
                    dict set below_parent $net 1
                }
            }
            continue
        }
        set gate_name [$gate getName]
        if {[dict exists $units $gate_name]} {
            dict with units $gate_name {
                lappend pins_all {*}$pins
            }
            continue
        }
        lassign [$gate getLocation] x y
        dict set units $gate_name [dict create \
            tag       [string map {. _} [expr {$branch eq "decimator" ? "dec" : $branch eq "scheduler" ? "sched" : $branch}]] \
            pins_all  $pins \
            load_pins [list $gate_name/CLK] \
            probe     [list $gate_name/GCLK] \
            location  [list $x $y]]
    }
    # Below a unit gate with fine gates, the leaf buffers that clock only
    # such registers are taken together by the tree net that feeds them, so
    # that one stage moves every leaf of that net. Any other leaf is a unit
    # of its own.
    set groups [dict create]
    dict for {net pins} $leaves {
        if {![dict exists $below_parent $net]} {
            continue
        }
        set leaf_net [$block findNet $net]
        set driver [net_driver $leaf_net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]] ||
            [string match *_balance* [$driver getName]] ||
            [llength [$leaf_net getITerms]] != [llength $pins] + 1} {
            continue
        }
        set parent [[$driver findITerm A] getNet]
        while {[net_driver $parent] ne "NULL" && [string match *_balance* [[net_driver $parent] getName]]} {
            set parent [[[net_driver $parent] findITerm A] getNet]
        }
        dict lappend groups [$parent getName] [list "[$driver getName]/A" $pins]
        dict unset leaves $net
    }
    set index 0
    dict for {parent members} $groups {
        set inputs {}
        set pins {}
        set xs {}
        set ys {}
        foreach member $members {
            lassign $member input registers
            lappend inputs $input
            lappend pins {*}$registers
            lassign [[[$block findITerm $input] getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        dict set units "group $parent" [dict create \
            tag       group[incr index] \
            pins_all  $pins \
            load_pins $inputs \
            probe     $inputs \
            location  [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]]
    }
    set index 0
    dict for {net pins} $leaves {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[[$block findITerm $pin] getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        dict set units "leaf $net" [dict create \
            tag       leaf[incr index] \
            pins_all  $pins \
            load_pins $pins \
            probe     $pins \
            location  [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]]
    }
    return $units
}

# Mean slow latency over a list of pins
proc slow_mean {pins} {
    set times [lmap pin $pins {clock_latency [get_pins $pin] core_clk slow}]
    if {"" in $times} {
        error "core_clk does not reach every pin of $pins"
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Slow midrange of a unit, half way between its earliest and latest register
proc unit_midrange {unit} {
    set times [lmap pin [dict get $unit pins_all] {clock_latency [get_pins $pin] core_clk slow}]
    if {"" in $times} {
        error "core_clk does not reach every register of [dict get $unit tag]"
    }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Replace a unit's stages by the cells given, driver side first. Returns
# the names of the nets whose pins changed.
proc set_unit_stages {block lane unit cells} {
    set load_pins [dict get $unit load_pins]
    set net [[$block findITerm [lindex $load_pins 0]] getNet]
    set stages [balance_stages $net]
    set nets {}
    if {[llength $stages] > 0} {
        set top [[[lindex $stages end] findITerm A] getNet]
        foreach pin $load_pins {
            set iterm [$block findITerm $pin]
            $iterm disconnect
            $iterm connect $top
        }
        foreach stage $stages {
            set output [[$stage findITerm X] getNet]
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $output
        }
        set net $top
    }
    lappend nets [$net getName]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [dict get $unit location] x y
    set name ${lane}_[dict get $unit tag]_balance
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_clock
        lappend nets [[[$block findITerm [lindex $load_pins 0]] getNet] getName]
    }
    return $nets
}

# Cells of a unit's stages, driver side first
proc unit_stage_cells {block unit} {
    set net [[$block findITerm [lindex [dict get $unit load_pins] 0]] getNet]
    lreverse [lmap stage [balance_stages $net] {[$stage getMaster] getName}]
}

# Each lane's aim is the midrange of its latest unit without stages. Every
# other unit gets the stage set that brings its midrange nearest the aim,
# found by trying each set on the parasitics in hand. With resize_only,
# only the size of the stage nearest the unit changes. Returns the nets
# whose pins changed and the instances to be legalized.
proc balance_lanes {block resize_only} {
    global balance_configs balance_sizes
    set touched {}
    set movable {}
    foreach lane {lane0 lane1 common} {
        set units [lane_units $block $lane]
        set aim ""
        set aim_unit ""
        dict for {name unit} $units {
            dict set units $name midrange [unit_midrange $unit]
            dict set units $name cells [unit_stage_cells $block $unit]
            if {[llength [dict get $units $name cells]] == 0 &&
                ($aim eq "" || [dict get $units $name midrange] > $aim)} {
                set aim [dict get $units $name midrange]
                set aim_unit $name
            }
        }
        if {$aim eq ""} {
            error "every unit of $lane has balance stages, so no aim is left"
        }
        puts [format "%s aim %.3f ns slow (%s)" $lane $aim $aim_unit]

        dict for {name unit} $units {
            if {$name eq $aim_unit} {
                continue
            }
            set current  [dict get $unit cells]
            set midrange [dict get $unit midrange]
            set base     [slow_mean [dict get $unit probe]]
            if {$resize_only} {
                if {[llength $current] == 0} {
                    puts [format "  %-10s %2d registers  midrange %.3f  no stages" \
                        [dict get $unit tag] [llength [dict get $unit pins_all]] $midrange]
                    continue
                }
                set trials [lmap size $balance_sizes {
                    concat [lrange $current 0 end-1] $size
                }]
            } else {
                set trials $balance_configs
            }
            set best $current
            set best_error [expr {abs($midrange - $aim)}]
            foreach cells $trials {
                set_unit_stages $block $lane $unit $cells
                set predicted [expr {$midrange + [slow_mean [dict get $unit probe]] - $base}]
                set error [expr {abs($predicted - $aim)}]
                if {$error < $best_error - 0.002} {
                    set best $cells
                    set best_error $error
                }
            }
            lappend touched {*}[set_unit_stages $block $lane $unit $best]
            set predicted [expr {$midrange + [slow_mean [dict get $unit probe]] - $base}]
            puts [format "  %-10s %4d registers  midrange %.3f to %.3f  stages %s" \
                [dict get $unit tag] [llength [dict get $unit pins_all]] $midrange $predicted \
                [expr {[llength $best] ? [join $best {, }] : "none"}]]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match *_balance* [$inst getName]]} {
            lappend movable $inst
        }
    }
    return [list [lsort -unique $touched] $movable]
}
