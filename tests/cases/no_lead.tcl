# -----------------------------------------------------------------------------
# no_lead.tcl
# Routed layout with one SRAM's clock lead taken out
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(CHECK_DB)

# The clock pins of lane 0's first decimator SRAM go back onto the leaf net
# of its first capture register
set block  [ord::get_db_block]
set macro  [$block findInst {g_lane[0].u_lane.u_dec.u_d0.u_macro}]
set leaf   ""
foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] eq "B_DOUT[0]"} {
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                set leaf [[[$load getInst] findITerm CLK] getNet]
            }
        }
    }
}
if {$leaf eq ""} {
    error "no capture register found on B_DOUT\[0\]"
}
foreach pin {A_CLK B_CLK} {
    set iterm [$macro findITerm $pin]
    $iterm disconnect
    $iterm connect $leaf
}
write_db $::env(CASE_DB)
