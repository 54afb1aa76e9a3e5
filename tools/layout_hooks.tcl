# -----------------------------------------------------------------------------
# layout_hooks.tcl
# laypnr settings called from the layout scripts
# -----------------------------------------------------------------------------

# Repair prices area against speed. The fixed outline leaves over a third
# of the core free, so speed is bought at a higher price than the default,
# and ends within reach are closed even where one end stays behind.
proc hook_repair {} {
    set_opt_config -area_per_period 20 -close_reachable 1
}
