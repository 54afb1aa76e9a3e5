# -----------------------------------------------------------------------------
# gate_below_gate.tcl
# Routed layout with one fine clock gate fed by another
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(CHECK_DB)

# The clock pin of lane 0's stage 0 gate moves onto the output net of its
# stage 1 gate
set block [ord::get_db_block]
proc stage_gate {stage} {
    global block
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq "g_lane\[0\].u_lane.u_engine.g_stage_gate\[$stage\].u_gate.u_cell"} {
            return $inst
        }
    }
    return NULL
}
set lower [stage_gate 0]
set upper [stage_gate 1]
if {$lower eq "NULL" || $upper eq "NULL"} {
    error "stage gates 0 and 1 of lane 0 not found"
}
set iterm [$lower findITerm CLK]
$iterm disconnect
$iterm connect [[$upper findITerm GCLK] getNet]
write_db $::env(CASE_DB)
