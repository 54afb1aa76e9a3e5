# -----------------------------------------------------------------------------
# late_register.tcl
# Routed layout with one lane register clocked four buffers late
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(CHECK_DB)

# Four drive-1 buffers go between one decimator register and its leaf net,
# which delays it by about 0.4 ns at the slow corner
set block  [ord::get_db_block]
set inst   [$block findInst {g_lane[0].u_lane.u_dec.frame[0]$_DFFE_PP0P_}]
if {$inst eq "NULL"} {
    error "register g_lane\[0\].u_lane.u_dec.frame\[0\] not found"
}
set master [[ord::get_db] findMaster sg13g2_buf_1]
set clock  [$inst findITerm CLK]
lassign [$inst getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_register_stage$stage]
    set output [odb::dbNet_create $block late_register_clock$stage]
    [$buffer findITerm A] connect [$clock getNet]
    [$buffer findITerm X] connect $output
    $clock disconnect
    $clock connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
write_db $::env(CASE_DB)
