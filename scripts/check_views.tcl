# -----------------------------------------------------------------------------
# check_views.tcl
# Hand-off constraints and port timing of the views
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/views_corners.tcl

set step   $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set views  $::env(CHECK_VIEWS)
set libs   [view_libs $corner]

read_lef $tech_lef
read_lef $cell_lef

# Ports whose setup and hold the model must reproduce, with their clocks
set compared_ports {
    lane_sample[0]   core_clk
    lane_sample[35]  core_clk
    lane_valid[1]    core_clk
    lane_bin[7]      core_clk
    stream_tready    core_clk
    stream_tdata[0]  core_clk
    stream_tdata[63] core_clk
    stream_tvalid    core_clk
    stream_tlast     core_clk
    ring_in_data[0]  ring_clk
    ring_in_data[7]  ring_clk
    ring_in_valid    ring_clk
    ring_out_data[3] ring_clk
    ring_out_valid   ring_clk
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# The same plain constraints for the routed block and for its model: port
# delays of zero against the clock ports, no uncertainty, and the block's
# derates. The model carries the derates in its setup and hold, but not in
# its clock-to-output times, which a chip timer derates as any cell's.
# Inputs get a fixed slew rather than a driving cell, because the model
# lumps each input wire into its pin capacitance, and a driver sees that as
# a heavier load than the routed wire (57 ps more on ring_in_data[7]).
proc compare_constraints {} {
    global compared_ports
    create_clock -name core_clk -period 6.25 [get_ports core_clk]
    create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    set_load 0.020 [all_outputs]
    foreach {name clock} $compared_ports {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set_input_transition 0.1 $port
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
        }
    }
}

proc report_port_slacks {kind} {
    global compared_ports corner
    foreach {name clock} $compared_ports {
        set port [get_ports $name]
        set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths $way $port -path_delay $side]
            if {[llength $paths] == 0} {
                puts "slack $corner $kind $name $check none"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            puts [format "slack %s %s %s %s %.4f" $corner $kind $name $check $slack]
        }
    }
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

switch -- $step {
    sdc {
        # Each hand-off constraint file on the routed netlist alone. Every
        # line between the marks is a finding.
        foreach lef $macro_lef {
            read_lef $lef
        }
        foreach lib $libs {
            read_liberty $lib
        }
        read_verilog $views/$design.v
        link_design $design
        set mode $::env(CHECK_MODE)
        set sdc  $views/${design}_$mode.sdc
        puts "check_views: begin sdc $mode"
        read_sdc $sdc
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        puts "check_views: end sdc $mode"
    }
    block {
        foreach lef $macro_lef {
            read_lef $lef
        }
        foreach lib $libs {
            read_liberty $lib
        }
        read_verilog $views/$design.v
        link_design $design
        read_spef $views/${design}_$corner.spef
        compare_constraints

        # Outputs that drive nothing, the spare cells' among them, have no
        # wire and no parasitics, and every other driver must be annotated
        with_output_to_variable annotation {
            report_parasitic_annotation -report_unannotated
        }
        set unannotated 0
        set unloaded    0
        foreach line [split $annotation \n] {
            set name [string trim $line]
            if {$name eq "" || [string match {Found *} $name]} {
                continue
            }
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {[llength $net] == 0 || $net eq "NULL"} {
                incr unloaded
                continue
            }
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                [llength [get_ports -quiet -of_objects $net]] > 0} {
                incr unannotated
            } else {
                incr unloaded
            }
        }
        puts "unannotated drivers $unannotated"
        puts "unloaded drivers $unloaded"
        report_port_slacks block
    }
    model {
        # The model stands alone in a wrapper with the block's ports, and
        # the abstract stands for its layout
        read_lef $views/$design.lef
        read_liberty [lindex $libs 0]
        read_liberty $views/${design}_$corner.lib
        set channel [open $views/$design.v]
        set header ""
        while {[gets $channel line] >= 0 && ![string match {*sg13g2_*} $line]} {
            append header $line \n
        }
        close $channel
        set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $header]
        set names {}
        foreach declaration $declarations {
            lappend names [string trimright [lindex $declaration end] ";"]
        }
        set wrapper $::env(CHECK_DIR)/model_$corner.v
        set channel [open $wrapper w]
        puts $channel "module ${design}_model ([join $names {, }]);"
        foreach declaration $declarations {
            puts $channel $declaration
        }
        puts $channel "  $design block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $wrapper
        link_design ${design}_model
        compare_constraints
        report_port_slacks model
    }
    default {
        error "no check step $step"
    }
}

puts "check_views: done $step $corner"
