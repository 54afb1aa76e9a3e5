# -----------------------------------------------------------------------------
# unclocked_register.tcl
# Routed layout with one lane register cut off its clock
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(CHECK_DB)

# The clock pin of one scheduler register moves onto a net of its own that
# nothing drives
set block [ord::get_db_block]
set inst  [$block findInst {g_lane[1].u_lane.u_engine.avg_difference[0]$_DFF_P_}]
if {$inst eq "NULL"} {
    error "register g_lane\[1\].u_lane.u_engine.avg_difference\[0\] not found"
}
set iterm [$inst findITerm CLK]
$iterm disconnect
$iterm connect [odb::dbNet_create $block unclocked_register_clock]
write_db $::env(CASE_DB)
