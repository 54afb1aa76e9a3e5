# -----------------------------------------------------------------------------
# path_classes.tcl
# Worst setup paths of a saved layout, sorted into the classes of the
# timing budget
# -----------------------------------------------------------------------------
#
# Environment:
#   CLASS_DB     the database to read (default: the placed layout)
#   CLASS_STAGE  placed (ideal clocks, placement parasitics), cts
#                (propagated clocks, placement parasitics), grt
#                (propagated clocks, global-route parasitics) or routed
#                (the final layout with its extracted SPEF at both
#                corners); default placed
#   CLASS_SPEF   the SPEF of a routed layout
#
# Each endpoint within 0.5 ns of failing is put in the first class whose
# rule matches its start and end pins. The report gives, for each class,
# the number of endpoints with negative slack, their total, the worst slack
# and the worst path's start and end, then the ten worst setup endpoints
# and, on a routed layout, the ten worst hold endpoints at the fast corner.

source flow/settings.tcl
source flow/corners.tcl

set db    [expr {[info exists ::env(CLASS_DB)] ? $::env(CLASS_DB) : "$build_dir/3_place.odb"}]
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "placed"}]

read_db $db
# Port delays count from the mean register clock arrival once the tree
# stands
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
if {$stage eq "routed"} {
    read_corner_views
} else {
    read_timing_views $slow_libs
}
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "routed"} {
    read_spef $::env(CLASS_SPEF)
} elseif {$stage eq "grt"} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Class rules: name, start pattern, end pattern (regular expressions on the
# full pin names; an empty pattern matches anything)
set classes {
    sram_read      {u_macro/}  {}
    sram_inputs    {}  {u_macro/}
    fine_gate      {}  {(g_stage_gate|u_sums_gate|u_fifo_gate).*/GATE$}
    gate_enable    {}  {/GATE$}
    lane_inputs    {^lane_}  {}
    stream_ports   {^stream_tready}  {}
    stream_outputs {}  {^stream_}
    ring_ports     {^ring_}  {^ring_}
    decimator      {u_dec\.}  {u_dec\.}
    scheduler      {}  {u_sched\.}
    engine         {}  {u_engine\.}
    readout        {}  {u_readout\.}
    other          {}  {}
}

proc class_of {start end} {
    global classes
    foreach {name start_rule end_rule} $classes {
        if {$start_rule ne "" && ![regexp -- $start_rule $start]} {
            continue
        }
        if {$end_rule ne "" && ![regexp -- $end_rule $end]} {
            continue
        }
        return $name
    }
    return other
}

proc pin_name {pin} {
    if {[catch {get_full_name $pin} name]} {
        return [get_name $pin]
    }
    return $name
}

proc pin_or_port {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] > 0} {
        return $pins
    }
    return [get_ports $name]
}

set scene_args [expr {$stage eq "routed" ? {-scenes slow} : {}}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0.5 -sort_by_slack {*}$scene_args]

set stats [dict create]
foreach {name start_rule end_rule} $classes {
    dict set stats $name [list 0 0.0 "" "" "" 0]
}

foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [pin_name [get_property $path_end startpoint]]
    set end   [pin_name [get_property $path_end endpoint]]
    set class [class_of $start $end]
    lassign [dict get $stats $class] failing total worst worst_start worst_end near
    incr near
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_start $start
        set worst_end $end
    }
    dict set stats $class [list $failing $total $worst $worst_start $worst_end $near]
}

puts "path classes: $db ($stage), endpoints within 0.5 ns of failing: [llength $ends]"
puts [format "%-15s %8s %10s %8s %8s  %s" class failing "tns (ns)" worst near "worst path"]
foreach {name start_rule end_rule} $classes {
    lassign [dict get $stats $name] failing total worst worst_start worst_end near
    if {$worst eq ""} {
        puts [format "%-15s %8d %10.3f %8s %8d  -" $name 0 0.0 "-" 0]
        continue
    }
    puts [format "%-15s %8d %10.3f %8.3f %8d  %s -> %s" $name $failing $total $worst $near $worst_start $worst_end]
}
puts "path classes end"

# The worst path of each class in full
foreach {name start_rule end_rule} $classes {
    lassign [dict get $stats $name] failing total worst worst_start worst_end near
    if {$worst eq ""} {
        continue
    }
    puts "class $name worst path"
    report_checks -path_delay max -from [pin_or_port $worst_start] -to [pin_or_port $worst_end] \
        -fields {fanout cap slew} -digits 3
}

# The ten worst endpoints of setup, and of hold where the layout is routed
proc worst_ends {delay scene_args} {
    set rows [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
                  -sort_by_slack {*}$scene_args]
    puts [format "%-4s %8s  %-16s %s" rank slack class "start -> end"]
    set rank 0
    foreach path_end [lrange [lsort -real -index 1 [lmap path_end $rows {
            list $path_end [get_property $path_end slack]}]] 0 9] {
        set path_end [lindex $path_end 0]
        set start [pin_name [get_property $path_end startpoint]]
        set end   [pin_name [get_property $path_end endpoint]]
        puts [format "%-4d %8.3f  %-16s %s -> %s" [incr rank] [get_property $path_end slack] \
            [class_of $start $end] $start $end]
    }
}

puts "worst setup endpoints"
worst_ends max $scene_args
if {$stage eq "routed"} {
    puts "worst hold endpoints, fast corner"
    worst_ends min {-scenes fast}
}
puts "worst endpoints end"
