# -----------------------------------------------------------------------------
# check_clock.tcl
# Clock skew, latency and SRAM clock lead
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_groups.tcl
source flow/clock_branches.tcl

set layout_db  $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)

read_db $layout_db
set ::clock_tree_built 1
read_corner_views
read_spef $parasitics

set block [ord::get_db_block]

# Skew limit and SRAM clock lead windows (slow and fast corner)
set lane_skew_limit 0.150
set lead_window {
    slow {0.450 0.600}
    fast {0.000 0.600}
}

set failures 0
# Known misses stand in tests/pending, one a line as 'check-clock | pattern |
# reason'. A failure that matches a pattern is reported as pending with its
# reason and does not fail the check.
set pending_rows {}
set pending_count 0
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "tests/pending"}]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        set fields [split $line |]
        if {[llength $fields] == 3 && [string trim [lindex $fields 0]] eq "check-clock"} {
            lappend pending_rows [string trim [lindex $fields 1]] [string trim [lindex $fields 2]]
        }
    }
    close $channel
}

proc fail {message} {
    global failures pending_rows pending_count
    foreach {pattern reason} $pending_rows {
        if {[regexp -- $pattern $message]} {
            puts "PENDING: $message ($reason)"
            incr pending_count
            return
        }
    }
    puts "FAIL: $message"
    incr failures
}

# Scenes as mode and corner
set scene_names {
    slow       {func slow}
    fast       {func fast}
    shift_slow {shift slow}
    shift_fast {shift fast}
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

set groups [sram_groups $block]
set capture_pins {}
foreach group $groups {
    lappend capture_pins {*}[lindex $group 2]
}

# Every register clock pin in the block, by clock, region, gate branch and
# whether it captures SRAM read data. A register that no clock reaches
# fails, so that it cannot drop out of the skew unseen.
lassign [register_branches $block $capture_pins] branches spares

# Spare registers that a metal change has put to use are registers like any
# other. Only those whose clock stays on their group's tie are left out.
proc tied_spare {inst} {
    global spare_prefix
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" || [string match ${spare_prefix}*_low [$net getName]]}
}

set used_spares {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [$inst findITerm CLK] ne "NULL" && ![tied_spare $inst]} {
        lassign [clock_source [$inst findITerm CLK]] clock gate
        if {$clock eq ""} {
            set clock none
        }
        dict lappend branches [list $clock common [gate_branch $gate] other] "[$inst getName]/CLK"
        lappend used_spares $inst
        incr spares -1
    }
}
puts "spare registers with their clock tied low, left out: $spares"
puts "spare registers in use, counted with the common registers: [llength $used_spares]"
# The timer's list of edge-triggered registers must hold no other cell
set sorted [dict create]
dict for {key pins} $branches {
    foreach pin $pins {
        dict set sorted $pin 1
    }
}
set unsorted 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    if {$iterm eq "NULL"} {
        fail "register clock pin [get_full_name $pin] is not in the layout"
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1" ||
        ([string match ${spare_prefix}* [$inst getName]] && [tied_spare $inst])} {
        continue
    }
    if {![dict exists $sorted "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        incr unsorted
        if {$unsorted <= 10} {
            fail "register clock pin [get_full_name $pin] ([[$inst getMaster] getName]) is in no branch"
        }
    }
}

# -----------------------------------------------------------------------------
# Gates above each register
# -----------------------------------------------------------------------------

# A register passes at most one gate below a unit gate. A fine gate is one
# fed by another gate, and no gate may be fed through a fine gate.
set fine_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set parent [lindex [clock_source [$inst findITerm CLK]] 1]
    if {$parent eq "NULL"} {
        continue
    }
    lappend fine_gates $inst
    set grandparent [lindex [clock_source [$parent findITerm CLK]] 1]
    if {$grandparent ne "NULL"} {
        fail "clock gate [$inst getName] lies below two gates, [$parent getName] and [$grandparent getName]"
    }
}
puts "fine clock gates: [llength $fine_gates], each below one unit gate"

set sinks {}
dict for {key pins} $branches {
    lassign $key clock region branch part
    if {$clock eq "none"} {
        foreach pin [lrange $pins 0 9] {
            fail "no clock reaches the register clock pin $pin"
        }
        if {[llength $pins] > 10} {
            fail "no clock reaches [expr {[llength $pins] - 10}] further register clock pins"
        }
        continue
    }
    dict lappend sinks [list $clock $region] {*}$pins
}

# Latency of every sink in every scene. A pin whose arrival cannot be read
# fails the check.
set latency [dict create]
dict for {scene mode_corner} $scene_names {
    set missing {}
    dict for {key pins} $sinks {
        lassign $key clock region
        foreach pin $pins {
            set time [clock_latency [get_pins $pin] $clock $scene]
            if {$time eq ""} {
                lappend missing $pin
            } else {
                dict set latency $scene $pin $time
            }
        }
    }
    foreach pin [lrange $missing 0 9] {
        fail "no clock latency can be read at $pin in $scene"
    }
    if {[llength $missing] > 10} {
        fail "no clock latency can be read at [expr {[llength $missing] - 10}] further register clock pins in $scene"
    }
}

# -----------------------------------------------------------------------------
# Skew and insertion delay
# -----------------------------------------------------------------------------

puts ""
puts [format "%-6s %-6s %-8s %-8s %6s %9s %9s %9s %9s" \
    mode corner clock region sinks "min ns" "mean ns" "max ns" "skew ns"]
dict for {scene mode_corner} $scene_names {
    lassign $mode_corner mode corner
    dict for {key pins} $sinks {
        lassign $key clock region
        set times {}
        foreach pin $pins {
            if {[dict exists $latency $scene $pin]} {
                lappend times [dict get $latency $scene $pin]
            }
        }
        if {[llength $times] == 0} {
            fail "$clock reaches no register of $region in $scene"
            continue
        }
        set skew [spread $times]
        puts [format "%-6s %-6s %-8s %-8s %6d %9.3f %9.3f %9.3f %9.3f" \
            $mode $corner $clock $region [llength $times] \
            [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] $skew]
        if {$skew > $lane_skew_limit} {
            fail [format "%s skew in %s is %.3f ns in mode %s at %s, over %.3f" \
                $clock $region $skew $mode $corner $lane_skew_limit]
        }
    }
}

# -----------------------------------------------------------------------------
# Leaves with spare registers in use
# -----------------------------------------------------------------------------

# Each leaf that took a spare register, with its sinks and the latency of
# the spare against the leaf's other registers
if {[llength $used_spares] > 0} {
    puts ""
    puts [format "%-22s %-36s %5s %-6s %9s %9s" "spare register" "clock net" sinks corner "spare ns" "others ns"]
    foreach inst $used_spares {
        set net  [[$inst findITerm CLK] getNet]
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set sink_count [expr {[llength $pins] + 1}]
        foreach scene {slow fast} {
            set own "[$inst getName]/CLK"
            set others {}
            foreach pin $pins {
                if {[dict exists $latency $scene $pin]} {
                    lappend others [dict get $latency $scene $pin]
                }
            }
            set others_text [format %9s -]
            if {[llength $others] > 0} {
                set others_text [format %9.3f [mean $others]]
            }
            if {![dict exists $latency $scene $own]} {
                fail "no clock latency can be read at $own in $scene"
                continue
            }
            puts [format "%-22s %-36s %5d %-6s %9.3f %s" [$inst getName] [$net getName] $sink_count $scene \
                [dict get $latency $scene $own] $others_text]
        }
    }
}

# -----------------------------------------------------------------------------
# Lane branches
# -----------------------------------------------------------------------------

# The clock-tree step's estimate of each branch, written by
# scripts/clock_estimate.tcl on the tree stage's database
set estimate [dict create]
set estimate_gates [dict create]
set estimate_file [expr {[info exists ::env(CHECK_ESTIMATE)] ? $::env(CHECK_ESTIMATE) : ""}]
if {$estimate_file eq "" || ![file exists $estimate_file]} {
    fail "no clock-tree estimate to compare the branches with ('$estimate_file')"
} else {
    set channel [open $estimate_file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        switch -- [lindex $line 0] {
            branch {
                lassign $line - scene clock region branch part count low average high
                dict set estimate [list $scene $clock $region $branch $part] [list $count $low $average $high]
            }
            gate {
                lassign $line - scene gate net loads load slew length kind
                dict set estimate_gates [list $scene $gate] [list $loads $load $slew $length $kind]
            }
            default {
                fail "unknown line in $estimate_file: $line"
            }
        }
    }
    close $channel
}

# Each lane branch on the routed wires, with the estimate beside it
puts ""
puts [format "%-6s %-6s %-6s %-10s %-8s %6s %7s %7s %7s  %7s %7s %7s  %7s" \
    mode corner region branch part sinks min mean max "est min" "mean" "max" "added"]
dict for {scene mode_corner} $scene_names {
    lassign $mode_corner mode corner
    foreach key [lsort [dict keys $branches]] {
        lassign $key clock region branch part
        if {$clock ne "core_clk" || ![string match lane* $region]} {
            continue
        }
        set times {}
        foreach pin [dict get $branches $key] {
            if {[dict exists $latency $scene $pin]} {
                lappend times [dict get $latency $scene $pin]
            }
        }
        if {[llength $times] == 0} {
            continue
        }
        lassign [latency_stats $times] low average high
        set estimate_key [list $scene $clock $region $branch $part]
        if {[dict exists $estimate $estimate_key]} {
            lassign [dict get $estimate $estimate_key] count est_low est_average est_high
            set estimated [format "%7.3f %7.3f %7.3f  %7.3f" $est_low $est_average $est_high \
                [expr {$average - $est_average}]]
        } else {
            set estimated [format "%7s %7s %7s  %7s" - - - -]
        }
        puts [format "%-6s %-6s %-6s %-10s %-8s %6d %7.3f %7.3f %7.3f  %s" \
            $mode $corner $region $branch $part [llength $times] $low $average $high $estimated]
    }
}

# Each gate output on the routed wires, with the estimate beside it
puts ""
puts [format "%-6s %-40s %5s %8s %8s %8s  %8s %8s %8s" \
    corner gate loads "load pF" "slew ns" "wire um" "est pF" "slew" "hpwl um"]
foreach scene {slow fast} {
    foreach row [gate_outputs $block $scene] {
        lassign $row gate net loads load slew length kind
        if {[dict exists $estimate_gates [list $scene $gate]]} {
            lassign [dict get $estimate_gates [list $scene $gate]] - est_load est_slew est_length
            set estimated [format "%8.4f %8.3f %8.1f" $est_load $est_slew $est_length]
        } else {
            set estimated [format "%8s %8s %8s" - - -]
        }
        puts [format "%-6s %-40s %5d %8.4f %8.3f %8.1f  %s" $scene $gate $loads $load $slew $length $estimated]
    }
}

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------

# The driver chain of a clock pin, nearest first
proc clock_drivers {iterm} {
    set chain {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend chain $driver
        set next "NULL"
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return $chain
}

# Nets on the clock path above a pin, nearest first
proc clock_path_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    foreach driver [clock_drivers $iterm] {
        lappend nets [$net getName]
        set net "NULL"
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
        if {$net eq "NULL"} {
            break
        }
    }
    return $nets
}

# The SRAM's clock leaves its capture registers' path at one tap, through
# its own lead buffers, so the tree above the tap is shared
puts ""
puts [format "%-12s %-40s %7s %9s" group tap buffers "capture"]
set taps {}
foreach group $groups {
    lassign $group macro clock_pins capture_pins
    set name [clock_group_name $macro]
    set tap ""
    set buffers 0
    foreach pin $clock_pins {
        set iterm [$block findITerm $pin]
        set net [$iterm getNet]
        set pin_tap ""
        set pin_buffers 0
        foreach driver [clock_drivers $iterm] {
            if {![string match ${name}_lead* [$driver getName]]} {
                set pin_tap [$net getName]
                break
            }
            incr pin_buffers
            set net [[$driver findITerm A] getNet]
        }
        if {$pin_buffers == 0 || $pin_tap eq "" || ($tap ne "" && $pin_tap ne $tap)} {
            fail "[$macro getName] pin $pin has no lead branch of its own"
            set tap ""
            break
        }
        set tap $pin_tap
        set buffers $pin_buffers
    }
    if {$tap eq ""} {
        continue
    }
    set shared 0
    foreach pin $capture_pins {
        if {$tap in [clock_path_nets [$block findITerm $pin]]} {
            incr shared
        }
    }
    puts [format "%-12s %-40s %7d %5d of %d" $name $tap $buffers $shared [llength $capture_pins]]
    if {$shared != [llength $capture_pins]} {
        fail "[$macro getName] taps $tap, which [expr {[llength $capture_pins] - $shared}] of its capture registers lie outside"
    }
}

# The lead is the earliest capture register's latency less the latest SRAM
# clock pin's, and the widest is the latest capture register's less the
# earliest SRAM pin's. Both must lie in the corner's window.
puts ""
puts [format "%-6s %-6s %-12s %9s %9s %9s %9s %13s" \
    mode corner group "sram ns" "capture" "lead min" "lead max" window]
dict for {scene mode_corner} $scene_names {
    lassign $mode_corner mode corner
    lassign [dict get $lead_window $corner] low high
    foreach group $groups {
        lassign $group macro clock_pins capture_pins
        set sram_times [lmap pin $clock_pins {clock_latency [get_pins $pin] core_clk $scene}]
        set capture_times [lmap pin $capture_pins {clock_latency [get_pins $pin] core_clk $scene}]
        if {"" in $sram_times || "" in $capture_times} {
            fail "[$macro getName] has a clock pin that core_clk does not reach in $scene"
            continue
        }
        set least [expr {[tcl::mathfunc::min {*}$capture_times] - [tcl::mathfunc::max {*}$sram_times]}]
        set most  [expr {[tcl::mathfunc::max {*}$capture_times] - [tcl::mathfunc::min {*}$sram_times]}]
        puts [format "%-6s %-6s %-12s %9.3f %9.3f %9.3f %9.3f %6.3f-%.3f" \
            $mode $corner [clock_group_name $macro] [tcl::mathfunc::max {*}$sram_times] \
            [mean $capture_times] $least $most $low $high]
        if {$least < $low || $most > $high} {
            fail [format "%s clock lead %.3f to %.3f ns in mode %s at %s, outside %.3f to %.3f" \
                [$macro getName] $least $most $mode $corner $low $high]
        }
    }
}

# -----------------------------------------------------------------------------
# Clock-pin slew
# -----------------------------------------------------------------------------

# Every pin on a clock net, from the clock ports through buffers, inverters
# and gates
proc clock_tree_pins {block} {
    set pins {}
    set nets {}
    foreach port {core_clk ring_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            lappend pins $iterm
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "A" && [regexp {^sg13g2_(buf|inv)_\d+$} $master]) ||
                ($pin eq "CLK" && $master eq "sg13g2_slgcp_1")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

# A limit exists only where an SDC sets one on clock paths
set slew_limit ""
foreach sdc [list $func_sdc $shift_sdc] {
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line] &&
            [regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
            if {$slew_limit eq "" || $value < $slew_limit} {
                set slew_limit $value
            }
        }
    }
    close $channel
}

# Worst slew on the clock tree in every mode and corner
proc scene_slew {name scene} {
    with_output_to_variable text {
        report_slews -scenes $scene -digits 6 $name
    }
    set values [regexp -all -inline {[0-9]*\.?[0-9]+:[0-9]*\.?[0-9]+} $text]
    if {[llength $values] == 0} {
        error "no slew reported at $name in $scene: $text"
    }
    tcl::mathfunc::max {*}[split [join $values :] :]
}

set tree_pins [lmap iterm [clock_tree_pins $block] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
puts ""
puts [format "%-6s %-6s %9s  %s" mode corner "slew ns" "worst clock-tree pin ([llength $tree_pins] pins)"]
dict for {scene mode_corner} $scene_names {
    lassign $mode_corner mode corner
    set worst_slew 0.0
    set worst_pin  ""
    foreach name $tree_pins {
        set slew [scene_slew $name $scene]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  $name
        }
        if {$slew_limit ne "" && $slew > $slew_limit} {
            fail [format "clock slew %.3f ns at %s in mode %s at %s, over the limit of %.3f" \
                $slew $name $mode $corner $slew_limit]
        }
    }
    puts [format "%-6s %-6s %9.3f  %s" $mode $corner $worst_slew $worst_pin]
}
if {$slew_limit eq ""} {
    puts "no SDC limits the clock slew, so the slew is reported only"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
    puts "clock check: $failures failure(s), $pending_count pending in $layout_db"
    exit 1
}
if {$pending_count > 0} {
    puts "clock check: open, $pending_count pending miss(es) of $pending_file and no other failure ($layout_db)"
    exit 0
}
puts "clock check: pass ($layout_db)"
exit 0
