# -----------------------------------------------------------------------------
# check_clock.tcl
# Clock skew, latency and SRAM useful skew
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_groups.tcl

set layout_db  $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)

read_db $layout_db
set ::clock_tree_built 1
read_corner_views
read_spef $parasitics

set block [ord::get_db_block]

# Skew limits
set lane_skew_limit  0.150
set useful_skew_low  0.100
set useful_skew_high 0.300

set failures 0
proc fail {message} {
    global failures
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
set capture {}
foreach group $groups {
    lassign $group macro clock_pins capture_pins
    foreach pin $capture_pins {
        dict set capture $pin 1
    }
}

# Register clock pins by clock and region: each lane, and the logic common
# to both lanes. Macros, clock gates and capture registers are left out.
set sinks {}
foreach clock {core_clk ring_clk} {
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
        if {[[[[$block findITerm $name] getInst] getMaster] isBlock] || [dict exists $capture $name]} {
            continue
        }
        if {[regexp {^g_lane\\\[(\d+)\\\]\.} $name -> lane]} {
            set region lane$lane
        } else {
            set region common
        }
        dict lappend sinks [list $clock $region] $pin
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
            set time [clock_latency $pin $clock $scene]
            if {$time ne ""} {
                lappend times $time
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
# SRAM capture registers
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

# The SRAM and its capture registers must share the group buffer, and the
# capture registers must be clocked after the SRAM by the useful skew
puts ""
puts [format "%-6s %-6s %-40s %9s %9s %9s %9s" \
    mode corner SRAM "sram ns" "capture" "skew min" "skew max"]
foreach group $groups {
    lassign $group macro clock_pins capture_pins
    set name [clock_group_name $macro]
    set roots {}
    foreach pin [concat $clock_pins $capture_pins] {
        set root ""
        foreach driver [clock_drivers [$block findITerm $pin]] {
            if {[string match ${name}_root* [$driver getName]]} {
                set root [$driver getName]
                break
            }
        }
        dict set roots $root 1
    }
    if {[dict size $roots] != 1 || [dict exists $roots ""]} {
        fail "[$macro getName] and its capture registers do not share one group buffer"
    }
}
dict for {scene mode_corner} $scene_names {
    lassign $mode_corner mode corner
    foreach group $groups {
        lassign $group macro clock_pins capture_pins
        set sram_times [lmap pin $clock_pins {clock_latency [get_pins $pin] core_clk $scene}]
        set capture_times [lmap pin $capture_pins {clock_latency [get_pins $pin] core_clk $scene}]
        if {"" in $sram_times || "" in $capture_times} {
            fail "[$macro getName] has a clock pin that core_clk does not reach in $scene"
            continue
        }
        set sram_latency [tcl::mathfunc::max {*}$sram_times]
        set least [expr {[tcl::mathfunc::min {*}$capture_times] - $sram_latency}]
        set most  [expr {[tcl::mathfunc::max {*}$capture_times] - [tcl::mathfunc::min {*}$sram_times]}]
        puts [format "%-6s %-6s %-40s %9.3f %9.3f %9.3f %9.3f" \
            $mode $corner [clock_group_name $macro] $sram_latency [mean $capture_times] $least $most]
        # The read path binds at the slow corner, where the range is held.
        # At the fast corner the skew shrinks with the cells and must only
        # stay positive.
        if {$corner eq "slow" && ($least < $useful_skew_low || $most > $useful_skew_high)} {
            fail [format "%s capture skew %.3f to %.3f ns in mode %s at %s, outside %.1f to %.1f" \
                [$macro getName] $least $most $mode $corner $useful_skew_low $useful_skew_high]
        } elseif {$least < 0} {
            fail [format "%s capture registers clocked %.3f ns before the SRAM in mode %s at %s" \
                [$macro getName] [expr {-$least}] $mode $corner]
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
    puts "clock check: $failures failure(s) in $layout_db"
    exit 1
}
puts "clock check: pass ($layout_db)"
exit 0
