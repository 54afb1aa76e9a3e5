# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# The net's driving instance terminal or input port, as {kind object}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {none {}}
}

# The clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "none"} {
            return ""
        }
        if {$kind eq "port"} {
            return [$driver getName]
        }
        set cell [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            if {[set input [$cell findITerm $pin]] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# -----------------------------------------------------------------------------
# Flops by clock domain
# -----------------------------------------------------------------------------

# Spare flops have no clock and stay off the chains
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    set port [clock_port $inst]
    if {$port ni {core_clk ring_clk}} {
        error "scan flop [$inst getName] has no clock from core_clk or ring_clk"
    }
    dict lappend domains $port $inst
}

set chains     [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set ring_chain [expr {$chains - 1}]

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

# Flops are taken in a serpentine over horizontal bands, one band for each
# core chain, so every chain stays in a compact part of the die
set die         [$block getDieArea]
set band_height [expr {double([$die dy]) / $ring_chain}]

proc serpentine {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

set chain_flops {}
set core_order  [serpentine [dict get $domains core_clk] $band_height]
set core_count  [llength $core_order]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    set first [expr {$chain * $core_count / $ring_chain}]
    set last  [expr {($chain + 1) * $core_count / $ring_chain - 1}]
    dict set chain_flops $chain [lrange $core_order $first $last]
}
dict set chain_flops $ring_chain [serpentine [dict get $domains ring_clk] $band_height]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc output_net {inst} {
    global block
    set output [$inst findITerm Q]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

# A chain never ends on the first stage of a synchronizer, whose output
# must reach nothing but the second stage outside the chain
proc synchronizer_first_stage {inst} {
    string match {*.meta*} [$inst getName]
}

dict for {chain flops} $chain_flops {
    if {[llength $flops] > 1 && [synchronizer_first_stage [lindex $flops end]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }

    set port    [$block findBTerm "scan_in\[$chain\]"]
    set scan_in [$port getNet]
    if {$scan_in eq "NULL"} {
        set scan_in [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $scan_in
    }
    foreach inst $flops {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $scan_in
        set scan_in [output_net $inst]
    }

    # The RTL ties the scan output low until the chain reaches it
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $scan_in
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }

    puts [format "scan chain %2d  %6d flops" $chain [llength $flops]]
}
