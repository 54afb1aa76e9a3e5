# -----------------------------------------------------------------------------
# views_layout.tcl
# Abstract, netlists and parasitics of the routed block
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/views_corners.tcl

file mkdir $view_dir
read_db $view_layout

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The power grid makes the TopMetal1 straps the supply pins, so the abstract
# takes VDD and VSS from the database's own terminals
foreach {net use} {VDD POWER VSS GROUND} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getSigType] ne $use} {
        error "the routed layout has no $use terminal $net"
    }
    set straps 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                error "supply pin $net has a shape on [[$box getTechLayer] getName]"
            }
            incr straps
        }
    }
    puts "supply pin $net: $straps TopMetal1 straps"
}

write_abstract_lef $view_dir/$design.lef

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill_cells $view_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $view_dir/${design}_pg.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The extraction takes each cut's resistance from the database, where
# setRC.tcl left its estimates (2 ohms for Via1 to Via4). The technology
# LEF's values are put back first, as a layout read from the DEF has them.
set channel [open $tech_lef]
set lef_text [regsub -all -line {#.*$} [read $channel] ""]
close $channel
foreach {all name body} [regexp -all -inline {LAYER\s+(\w+)\s*\n(.*?)END\s+\1\M} $lef_text] {
    if {[regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
        [$tech findLayer $name] setResistance $ohms
        puts [format "cut %-8s %6.2f ohm" $name $ohms]
    }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/extracted.spef

# Each corner's file is the extraction with its capacitance unit scaled
proc write_corner_spef {source target scale} {
    set input  [open $source]
    set output [open $target w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $output "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $output $line
    }
    if {!$found} {
        error "$source has no *C_UNIT 1 PF line"
    }
    fcopy $input $output
    close $input
    close $output
}

dict for {corner scale} $view_capacitance {
    write_corner_spef $view_dir/extracted.spef [view_spef $corner] $scale
    puts "parasitics $corner: capacitance times $scale"
}
file delete $view_dir/extracted.spef
