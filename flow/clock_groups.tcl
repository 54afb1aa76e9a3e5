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

# Least and widest lead of a group, as the clock check measures them
proc sram_lead {group scene} {
    lassign $group macro clock_pins capture_pins
    set sram    [lmap pin $clock_pins {clock_latency [get_pins $pin] core_clk $scene}]
    set capture [lmap pin $capture_pins {clock_latency [get_pins $pin] core_clk $scene}]
    list [expr {[tcl::mathfunc::min {*}$capture] - [tcl::mathfunc::max {*}$sram]}] \
         [expr {[tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$sram]}]
}

# Instance that drives a pin's net
proc clock_driver {pin_name} {
    global block
    foreach term [[[$block findITerm $pin_name] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "nothing drives $pin_name"
}

# Delay stages between an SRAM's lead buffer and its clock pins, added,
# taken out or resized until the lead lies in its window with the margins
# given (low_margin above the bottom, high_margin under the top), each step
# judged after the parasitics command. Returns the stages in place.
proc trim_sram_lead {group estimate low_margin high_margin} {
    global block lead_low lead_high macro_halo_y
    lassign $group macro clock_pins capture_pins
    set name [clock_group_name $macro]
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]

    lassign [pin_location [lindex $clock_pins 0]] pin_x pin_y
    set box      [$macro getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set offset   [expr {$macro_halo_y + 4.0}]
    set y [expr {$pin_y < $centre_y ? $pin_y - $offset : $pin_y + $offset}]

    lassign [sram_lead $group slow] least most
    for {set step 0} {$step < 6} {incr step} {
        set driver [clock_driver [lindex $clock_pins 0]]
        set above  [clock_driver "[$driver getName]/A"]
        set is_stage [string match ${name}_lead* [$above getName]]
        if {$least < $lead_low + $low_margin} {
            if {$is_stage && [[$driver getMaster] getName] ne "sg13g2_buf_8"} {
                $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            } elseif {$is_stage} {
                set input_net [[$driver findITerm A] getNet]
                set output_net [[$driver findITerm X] getNet]
                foreach pin $clock_pins {
                    set iterm [$block findITerm $pin]
                    $iterm disconnect
                    $iterm connect $input_net
                }
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $output_net
            } else {
                break
            }
        } elseif {$most > $lead_high - $high_margin} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $clock_pins] \
                -location [list $pin_x $y] -buffer_name ${name}_lead -net_name ${name}_lead_clock
        } else {
            break
        }
        eval $estimate
        lassign [sram_lead $group slow] least most
    }

    set stages 0
    set driver [clock_driver [lindex $clock_pins 0]]
    while {[string match ${name}_lead* [[clock_driver "[$driver getName]/A"] getName]]} {
        incr stages
        set driver [clock_driver "[$driver getName]/A"]
    }
    return $stages
}
