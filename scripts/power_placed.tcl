# -----------------------------------------------------------------------------
# power_placed.tcl
# Workload power of a placed layout, before routing
# -----------------------------------------------------------------------------

package require json

source flow/settings.tcl

set layout_def $::env(POWER_DEF)
set step       $::env(POWER_STEP)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
    read_lef $lef
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

if {$step eq "netlist"} {
    read_def $layout_def
    write_verilog $::env(POWER_NETLIST)
    puts "netlist [llength [get_cells *]] cells, [llength [get_nets *]] nets"
    exit 0
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set typ_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_1p}_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_2p}_typ_1p20V_25C.lib]
foreach lib $typ_libs {
    read_liberty $lib
}
read_def $layout_def

set ::clock_tree_built 1
read_sdc flow/constraints/gimpo_det.sdc
set_propagated_clock [all_clocks]

source $rc_file
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Power of each segment
# -----------------------------------------------------------------------------

set out_dir   $::env(POWER_OUT)
set dumps     $::env(POWER_VCD)
set least     $::env(POWER_MIN_ANNOTATED)
set groups    {Sequential Combinational Clock Macro Total}

if {[llength $dumps] == 0} {
    puts "FAIL no activity dump given"
    exit 1
}

# Drivers of every net, without the open outputs of the spare cells
set drivers [all_inputs]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
        lappend drivers $pin
    }
}

# A net counts as annotated when its driver took its activity from the
# dump. Each dump holds one segment of the window, and power follows
# activity almost linearly, so the mean of the segments' figures stands for
# all of them together.
set segment 0
set least_share 100.0
foreach dump $dumps {
    incr segment
    read_vcd -scope $::env(POWER_SCOPE) $dump

    set origins [dict create vcd 0]
    set channel [open $out_dir/not_from_dump_$segment.txt w]
    foreach driver $drivers {
        set origin [lindex [get_property $driver activity] 2]
        dict incr origins $origin
        if {$origin ne "vcd"} {
            puts $channel "[get_full_name $driver] $origin"
        }
    }
    close $channel

    set driven [tcl::mathop::+ {*}[dict values $origins]]
    set share  [expr {100.0 * [dict get $origins vcd] / $driven}]
    set least_share [expr {min($least_share, $share)}]
    if {$share < $least} {
        puts [format "FAIL segment %d: only %.2f%% of the driven nets took their activity from %s, under %s%%" \
            $segment $share $dump $least]
        exit 1
    }

    report_power -digits 4 > $out_dir/power_$segment.rpt
    report_power -digits 6 -format json > $out_dir/power_$segment.json
    set channel [open $out_dir/power_$segment.json]
    set report  [json::json2dict [read $channel]]
    close $channel
    foreach group $groups {
        dict lappend figures $group [expr {1e3 * [dict get $report $group total]}]
    }

    puts [format "segment %2d %8.2f mW, %d of %d driven nets from the dump (%.2f%%), %s" \
        $segment [lindex [dict get $figures Total] end] [dict get $origins vcd] $driven $share \
        [join [lmap {origin count} $origins {list $origin $count}] ", "]]
}

# -----------------------------------------------------------------------------
# Mean over the segments
# -----------------------------------------------------------------------------

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

foreach group $groups {
    set values [dict get $figures $group]
    puts [format "power %-15s %8.2f mW, segments %.2f to %.2f" [string tolower $group] \
        [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "power %-15s %8.2f mW" "standard cells" \
    [expr {[mean [dict get $figures Total]] - [mean [dict get $figures Macro]]}]]
puts [format "activity from the dump on at least %.2f%% of the driven nets in every segment" $least_share]
