# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed gimpo_det
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
    read_lef $lef
}
read_def $build_dir/3_place.def

# About 4 um a pixel gives a picture some 650 pixels wide
save_image -resolution 4.0 doc/layout.png
