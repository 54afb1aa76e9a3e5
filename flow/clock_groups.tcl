# -----------------------------------------------------------------------------
# clock_groups.tcl
# SRAMs and the registers that capture their read data
# -----------------------------------------------------------------------------

set capture_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1}

# Registers whose data pin a read-data pin reaches, through buffers and
# inverters that repair may have put between them
proc read_data_loads {net {depth 0}} {
    global capture_flops
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$master in $capture_flops && $pin eq "D"} {
            lappend found $inst
        } elseif {$depth < 4 && [regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[read_data_loads [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# One entry per SRAM: the macro, its clock pins and the clock pins of its
# capture registers, as full pin names
proc sram_groups {block} {
    set groups {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set clock_pins {}
        set registers  {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {$pin in {A_CLK B_CLK}} {
                lappend clock_pins "[$inst getName]/$pin"
            } elseif {[regexp {^[AB]_DOUT} $pin]} {
                lappend registers {*}[read_data_loads $net]
            }
        }
        set capture_pins [lsort -unique [lmap register $registers {
            string cat [$register getName] /CLK
        }]]
        if {[llength $capture_pins] == 0} {
            error "[$inst getName] has no capture registers"
        }
        lappend groups [list $inst $clock_pins $capture_pins]
    }
    return $groups
}

# Lane and wrapper of a macro, as in sram_g1_d0
proc clock_group_name {macro} {
    if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_\w+\.u_(\w+)\.u_macro$} [$macro getName] -> lane wrapper]} {
        error "macro [$macro getName] lies outside the lanes"
    }
    return sram_g${lane}_$wrapper
}

# Location of an instance pin in microns, from its instance's origin
proc pin_location {name} {
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
        error "no pin $name"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Rising-edge arrival of a clock at a pin in one scene, midway between the
# early and the late arrival
proc clock_latency {pin clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Mean capture register latency less the latest SRAM clock pin latency
proc capture_skew {group scene} {
    lassign $group macro clock_pins capture_pins
    set sram    [lmap pin $clock_pins {clock_latency [get_pins $pin] core_clk $scene}]
    set capture [lmap pin $capture_pins {clock_latency [get_pins $pin] core_clk $scene}]
    if {"" in $sram || "" in $capture} {
        error "core_clk does not reach every clock pin of [$macro getName] and its capture registers"
    }
    expr {[tcl::mathop::+ {*}$capture] / [llength $capture] - [tcl::mathfunc::max {*}$sram]}
}
