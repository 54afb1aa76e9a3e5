# -----------------------------------------------------------------------------
# settings.tcl
# Kit views and stage settings for gimpo_det
# -----------------------------------------------------------------------------

set design gimpo_det

set build_dir     build/flow
set synth_netlist $build_dir/1_synth.v

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_1p RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set macro_lef [list $sram_dir/lef/$sram_1p.lef $sram_dir/lef/$sram_2p.lef]

# SRAM Liberty comes from the kit's SRAM folder, whose single-port view
# gives A_DOUT a load limit of 0.064 pF. The flow platform's copy states it
# in farads (6.4e-14), which no cell can meet.
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_1p}_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib]

set rc_file  $platform_dir/setRC.tcl
set site     CoreSite

# Liberty, constraints and wire values for a session that starts from a
# saved database
proc read_timing_views {libs {sdc flow/constraints/gimpo_det.sdc}} {
    global rc_file
    foreach lib $libs {
        read_liberty $lib
    }
    read_sdc $sdc
    source $rc_file
}

# Settings of the layout tool that have no OpenROAD command are kept with
# the tool, in the file that LAYOUT_HOOKS names. A step calls them by name.
proc layout_hook {name} {
    if {[info procs hook_$name] eq "" && [info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }
    if {[info procs hook_$name] ne ""} {
        hook_$name
    }
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set tie_high    {sg13g2_tiehi L_HI}
set tie_low     {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4

# Scan twins. A flop whose Q_N is unread takes the smaller Q-only twin.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1}

# Barred everywhere: drive-2 flops have no place in the scan swap, latches
# other than the clock gates are not wanted, and the rest are supply,
# probe or three-state cells.
set dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
    sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline is fixed at RTL freeze. The core margin is the channel in
# front of the pins, 30.24 um so that the core corner stays on the site, row
# and track grids. The floorplan check holds the placed cells to 66 %.
set core_width         2619.36
set core_height        1746.36
set core_margin        30.24
set die_width          2679.84
set die_height         1806.84
set max_utilization    0.66
set macro_halo_x       10.0
set macro_halo_y       20.0
set macro_west_gap     20.0
set macro_east_gap     115.0
set channel_width      40.0
set widest_channel     150.0
set mouth_depth        30.0
set spine_gap          10.08

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set metal5_width     2.0
set metal5_pitch     30.24
set metal5_offset    1.89
set topmetal1_width  5.0
set topmetal1_pitch  75.6
set topmetal1_offset 18.9

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Each group stands on two rows, listed from the bottom row up as name and
# master. A tie-low cell opens the bottom row and a tie-high cell the top
# row.
set spare_prefix spare_g
set spare_rows {
    {sdfrbpq sg13g2_sdfrbpq_1  inv sg13g2_inv_1  buf sg13g2_buf_2}
    {nand2 sg13g2_nand2_1  nand4a sg13g2_nand4_1  nand4b sg13g2_nand4_1
     nor2 sg13g2_nor2_1  nor4 sg13g2_nor4_1  a21o sg13g2_a21o_1  mux2 sg13g2_mux2_1}
}

# Inputs wait at their non-controlling value, so that a wide gate serves
# as a narrower one when only some inputs are taken. The other inputs, the
# flop's among them, are tied low: its reset is held and it has no clock.
set spare_high_pins {
    sg13g2_nand2_1 {A B}
    sg13g2_nand4_1 {A B C D}
    sg13g2_a21o_1  {A1 A2}
}

# Columns are four strap spaces apart (151.2 um), so every group stands
# in the same gap between TopMetal1 straps, clear of the via stacks down
# to the rails. Rows are 28 cell rows apart (105.84 um), which gives about
# 2 % of the cells. A group keeps 10 um clear of the macro halos, which
# leaves the capture registers their place in front of the read-data pins.
set spare_strap_spaces 4
set spare_row_pitch    28
set spare_margin       10.0

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set signal_layers    {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set pin_layer_h      Metal3
set pin_layer_v      Metal2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density 0.70

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Window of the SRAM clock lead at the slow corner
set lead_low  0.45
set lead_high 0.60
