# -----------------------------------------------------------------------------
# views_corners.tcl
# Corners, Liberty and file names of the hand-off views
# -----------------------------------------------------------------------------

# The make file names the layout and the output folder, release 1.0's
# routed layout and build/views unless told otherwise
set view_dir     [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set view_layout  [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "$build_dir/6_final.odb"}]
set view_corners {slow typical fast}
set view_modes   {func shift}

set typical_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_1p}_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_2p}_typ_1p20V_25C.lib]

# The platform has one set of extraction rules, at nominal RC. The slow and
# fast parasitics take its capacitance times 1.12 and 0.88, as the sign-off
# timing does, which is about the spread of capacitance between the kit's
# minimum, nominal and maximum rules for the other extractor. Resistance is
# the same at every corner.
set view_capacitance {slow 1.12 typical 1 fast 0.88}

proc view_libs {corner} {
    global slow_libs typical_libs fast_libs
    switch -- $corner {
        slow    { return $slow_libs }
        typical { return $typical_libs }
        fast    { return $fast_libs }
    }
    error "no view corner $corner, only slow, typical and fast"
}

proc view_spef {corner} {
    global view_dir design
    return $view_dir/${design}_$corner.spef
}

proc view_sdc {mode} {
    global view_dir design
    return $view_dir/${design}_$mode.sdc
}

# Reads the given corner, or all three with one scene each
proc read_view_corners {corners} {
    global view_layout
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [view_libs $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
    read_db $view_layout
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner [view_spef $corner]
        } else {
            read_spef [view_spef $corner]
        }
    }
}
