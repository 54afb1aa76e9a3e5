# -----------------------------------------------------------------------------
# moved_pin.tcl
# Placed layout with one stream pin on the west edge
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
    read_lef $lef
}
read_def $build_dir/3_place.def

set block [ord::get_db_block]
set bterm [$block findBTerm stream_tvalid]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width  [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set middle [expr {[[$block getDieArea] yMax] / 2}]

# The pin keeps its layer and size and moves to the middle of the west edge
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 $middle $width [expr {$middle + $height}]

write_def $build_dir/moved_pin.def
