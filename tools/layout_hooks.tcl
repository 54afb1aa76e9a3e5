# -----------------------------------------------------------------------------
# layout_hooks.tcl
# laypnr settings called from the layout scripts
# -----------------------------------------------------------------------------

# Repair prices area against speed at laypnr's default, because the cell
# area is a goal of the block. Ends within reach are closed even where one
# end stays behind.
proc hook_repair {} {
    set_opt_config -close_reachable 1
}
