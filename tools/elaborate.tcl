# -----------------------------------------------------------------------------
# elaborate.tcl
# gatesyn script for the flat register-level netlist
# -----------------------------------------------------------------------------

# Arguments: output folder, then the RTL files in design order
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

source flow/settings.tcl

set_thread_count 4

# The kit's Liberty gives the clock gate and SRAM cells their pins
read_liberty $slow_libs

# Registers that are constant from reset on stay, so that every register of
# the RTL is in the netlist
set_register_policy keep
set_keep_registers

read_rtl -top $design {*}$rtl_files
link_design $design

# The run stops at the generic gates after bit blasting, before any logic
# optimisation or mapping
synthesize -dump blast=$out_dir/$design.gates.v -stop_after blast

write_json -netlist $out_dir/$design.gates.v -top $design -generic $out_dir/$design.json
