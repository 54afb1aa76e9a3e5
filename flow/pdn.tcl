# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid of gimpo_det with SRAM straps
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/2_2_scan.odb

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the
# chip, whose straps cross these pins, so nothing is drawn on it here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# The rails run parallel to the Metal5 straps, so they join the TopMetal1
# straps by via stacks. Each Metal5 strap lies over the middle of a row,
# clear of both rails, because a strap over a rail of the other supply
# blocks those stacks.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 over
# the whole macro, so Metal5 straps cross them and carry them up to the
# TopMetal1 straps above
define_pdn_grid -name sram -macro -cells [list $sram_1p $sram_2p] -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_3_pdn.odb
