# -----------------------------------------------------------------------------
# tie_share.tcl
# Shared tie cells on the SRAMs' constant inputs
# -----------------------------------------------------------------------------

# Electrical repair gives every constant input its own tie cell. The SRAMs'
# BIST and bit-mask inputs take about 2,250 of them, one each, in a row
# along the macro edge. Neighbouring inputs of one macro and one level
# share a tie cell here, up to the kit's fanout limit and within a short
# span, and the shared cells are held so that later repairs keep them.
proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc share_macro_ties {max_loads max_span} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    # Ties whose only load is an SRAM pin, by macro and level
    set rows [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_g* [$inst getName]]} {
            continue
        }
        set output [output_term $inst]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set load [lindex $loads 0]
        if {![[[$load getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$load getAvgXY] found x y
        if {!$found} {
            lassign [[$load getInst] getLocation] x y
        }
        dict lappend rows "[[$load getInst] getName] $master" [list [expr {$x + $y}] $inst $load]
    }

    set removed 0
    set kept    0
    dict for {key ties} $rows {
        set ties [lsort -integer -index 0 $ties]
        while {[llength $ties] > 0} {
            # Run of neighbours within the span, at most max_loads long
            set first [lindex $ties 0 0]
            set count 1
            while {$count < [llength $ties] && $count < $max_loads &&
                   [lindex $ties $count 0] - $first <= $max_span * $dbu} {
                incr count
            }
            set run  [lrange $ties 0 [expr {$count - 1}]]
            set ties [lrange $ties $count end]

            # The middle tie of the run keeps its place and takes the others' loads
            set keeper [lindex $run [expr {$count / 2}] 1]
            set shared [[output_term $keeper] getNet]
            foreach entry $run {
                lassign $entry position inst load
                if {$inst eq $keeper} {
                    continue
                }
                set old [$load getNet]
                $load disconnect
                $load connect $shared
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old
                incr removed
            }
            $keeper setDoNotTouch true
            $shared setDoNotTouch true
            incr kept
        }
    }
    puts "SRAM tie cells: $kept shared by [expr {$kept + $removed}] inputs, $removed taken out"
}
