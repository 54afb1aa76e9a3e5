# -----------------------------------------------------------------------------
# wider_die.tcl
# Placed layout with the die widened by one site
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
    read_lef $lef
}
read_def $build_dir/3_place.def

set block [ord::get_db_block]
set die   [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]

write_def $build_dir/wider_die.def
