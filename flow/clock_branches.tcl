# -----------------------------------------------------------------------------
# clock_branches.tcl
# Register clock pins sorted into lane branches
# -----------------------------------------------------------------------------

# Walk up from a register clock pin through buffers and clock gates. Returns
# the clock port reached and the first gate on the way (or NULL), and raises
# an error where the walk meets a cell it cannot pass.
proc clock_source {iterm} {
    set gate NULL
    set net  [$iterm getNet]
    for {set depth 0} {$depth < 60} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $gate]
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [list [[lindex $ports 0] getName] $gate]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $gate]
        }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            if {$gate eq "NULL"} {
                set gate $driver
            }
            set input [$driver findITerm CLK]
        } elseif {[regexp {^sg13g2_buf_\d+$} $master]} {
            set input [$driver findITerm A]
        } else {
            return [list "" $gate]
        }
        set net [$input getNet]
    }
    error "clock path above [[$iterm getInst] getName] is deeper than 60 cells"
}

# Branch of a lane register, named after its gate
proc gate_branch {gate} {
    if {$gate eq "NULL"} {
        return ungated
    }
    set name [$gate getName]
    if {[regexp {u_dec_gate} $name]} {
        return decimator
    }
    if {[regexp {u_sched_gate} $name]} {
        return scheduler
    }
    if {[regexp {u_clock_gate} $name]} {
        return readout
    }
    if {[regexp {g_stage_gate\\?\[(\d+)\\?\]} $name -> stage]} {
        return scheduler.stage$stage
    }
    if {[regexp {u_sums_gate} $name]} {
        return scheduler.sums
    }
    if {[regexp {u_fifo_gate} $name]} {
        return scheduler.fifo
    }
    return $name
}

# Every edge-triggered register clock pin in the block, SRAMs left out, as
# a dict from {clock region branch part} to full pin names. Spare registers,
# whose clock is tied low, are counted apart. A register that no clock port
# reaches is listed under the clock "none".
proc register_branches {block capture_pins} {
    global spare_prefix
    set capture [dict create]
    foreach pin $capture_pins {
        dict set capture $pin 1
    }
    set branches [dict create]
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$master getName] eq "sg13g2_slgcp_1"} {
            continue
        }
        if {![regexp {^sg13g2_s?dfr} [$master getName]]} {
            continue
        }
        set name [$inst getName]
        if {[string match ${spare_prefix}* $name]} {
            incr spares
            continue
        }
        lassign [clock_source $clock_pin] clock gate
        if {$clock eq ""} {
            set clock none
        }
        if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
            set region lane$lane
        } else {
            set region common
        }
        set pin "$name/CLK"
        set part [expr {[dict exists $capture $pin] ? "capture" : "other"}]
        dict lappend branches [list $clock $region [gate_branch $gate] $part] $pin
    }
    return [list $branches $spares]
}

# Minimum, mean and maximum of a list
proc latency_stats {values} {
    list [tcl::mathfunc::min {*}$values] \
         [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
         [tcl::mathfunc::max {*}$values]
}

# Output of each lane gate: load, rising slew and wire length. The length
# is the routed length where the net has wires, else the half perimeter of
# its pins.
proc gate_outputs {block scene} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        with_output_to_variable text {
            report_net -digits 4 [$net getName]
        }
        if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
            error "no load reported on [$net getName]"
        }
        set load [expr {$high ne "" ? $high : $low}]
        with_output_to_variable text {
            report_slews -scenes $scene -digits 4 "[$inst getName]/GCLK"
        }
        if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
            error "no slew reported at [$inst getName]/GCLK in $scene"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set length [expr {[$wire getLength] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
            set kind routed
        } else {
            set xs {}
            set ys {}
            foreach term [$net getITerms] {
                lassign [$term getAvgXY] found x y
                if {!$found} {
                    lassign [[$term getInst] getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set length [expr {$span / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
            set kind hpwl
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        lappend rows [list [$inst getName] [$net getName] $loads $load $late $length $kind]
    }
    return $rows
}
