# -----------------------------------------------------------------------------
# clock_estimate.tcl
# Lane branch latencies as the clock-tree step estimates them
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_groups.tcl
source flow/clock_branches.tcl

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_corner_views
estimate_parasitics -placement

set block [ord::get_db_block]

set capture_pins {}
foreach group [sram_groups $block] {
    lappend capture_pins {*}[lindex $group 2]
}
lassign [register_branches $block $capture_pins] branches spares

set channel [open $::env(CHECK_ESTIMATE) w]
foreach scene {slow fast shift_slow shift_fast} {
    dict for {key pins} $branches {
        lassign $key clock region branch part
        if {$clock eq "none"} {
            continue
        }
        set times {}
        foreach pin $pins {
            set time [clock_latency [get_pins $pin] $clock $scene]
            if {$time eq ""} {
                error "no $clock latency at $pin in $scene"
            }
            lappend times $time
        }
        puts $channel [list branch $scene $clock $region $branch $part [llength $pins] {*}[latency_stats $times]]
    }
    foreach row [gate_outputs $block $scene] {
        puts $channel [list gate $scene {*}$row]
    }
}
close $channel
puts "clock estimate written to $::env(CHECK_ESTIMATE) from $::env(CHECK_DB)"
