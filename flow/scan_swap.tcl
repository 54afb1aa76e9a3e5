# -----------------------------------------------------------------------------
# scan_swap.tcl
# Replace every flop by its scan twin
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# The swap runs before the power grid, because scan replacement on this
# kit fails once the grid is built. A flop whose Q_N is unread takes
# the Q-only twin, the others keep both outputs. Scan data stays open
# until the chains are stitched by location after global placement.
# Spare flops are scan flops already and never take part.
set swapped {}
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set old_name   [$old_master getName]
    if {![dict exists $scan_twin $old_name] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    set new_name [dict get $scan_twin $old_name]
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] eq "NULL"} {
        set new_name sg13g2_sdfrbpq_1
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $new_name] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    dict incr swapped "$old_name -> $new_name"
}

dict for {swap count} $swapped {
    puts [format "%-40s %7d" $swap $count]
}

foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}

write_db $build_dir/2_2_scan.odb
