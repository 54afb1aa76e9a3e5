# -----------------------------------------------------------------------------
# corners.tcl
# Timing modes and corners after placement
# -----------------------------------------------------------------------------

set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_1p}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${sram_2p}_fast_1p32V_m55C.lib]

set func_sdc  flow/constraints/gimpo_det.sdc
set shift_sdc flow/constraints/gimpo_det_shift.sdc
set scenes    {slow fast shift_slow shift_fast}

# Scenes slow and fast time the functional mode, shift_slow and shift_fast
# the scan shift mode. Repairs then see the chains' hold too, which the
# functional constraints hold off by case analysis.
proc read_corner_views {} {
    global slow_libs fast_libs func_sdc shift_sdc rc_file
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    set_mode func
    read_sdc $func_sdc
    read_sdc -mode shift $shift_sdc
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
    set_mode func
    source $rc_file
}

# Port delays count from the mean register clock arrival once the tree
# stands, so both modes read their constraints again
proc read_constraints_again {} {
    global func_sdc shift_sdc
    read_sdc -mode func  $func_sdc
    read_sdc -mode shift $shift_sdc
}

# Setup and hold in every scene, and the electrical limits
proc report_corner_timing {} {
    global scenes
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    foreach scene $scenes {
        puts "scene $scene"
        report_check_types -scenes $scene -max_delay -min_delay -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Hold into the SRAMs needs more in hand than elsewhere, because routing
# and extraction take up to 0.07 ns of it at the fast corner. During hold
# repair the SRAM clock pins carry that much more hold uncertainty than
# the constraints give, so that one repair margin serves every other end.
proc guard_sram_hold {extra} {
    set pins {}
    foreach group [sram_groups [ord::get_db_block]] {
        lappend pins {*}[lindex $group 1]
    }
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $extra}] [get_pins $pins]
    }
    set_mode func
}
