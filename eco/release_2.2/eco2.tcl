# -----------------------------------------------------------------------------
# eco2.tcl
# Clearable core status from spare cells, metal only
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/layout_checks.tcl

set eco_dir      build/eco2/flow
set fanout_limit 8

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_checked_views

# TopMetal1 and TopVia1 carry the supply straps and stay as release 2.1 has
# them. The change touches no net that reaches them, and global routing
# gets no capacity there, so that the rerouted nets stay below. The
# detailed router keeps the layers of the whole flow, because with a lower
# top layer it reads the wires that end on TopVia1 as shorts.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment TopMetal1 1.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Start state and timing before the change
# -----------------------------------------------------------------------------

# Every cell keeps its master, place and orientation. The stage fails at the
# end if one of them differs or a cell was added or removed.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

read_spef $build_dir/6_final.spef

proc endpoint_report {title} {
    foreach {scene side} {slow max fast min shift_slow max shift_fast min} {
        puts "$title: ten worst [expr {$side eq "max" ? "setup" : "hold"}] endpoints, scene $scene"
        report_checks -scenes $scene -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
            -format end -digits 3
    }
    report_checks -path_delay max -scenes slow -through [get_ports stream_tready] -format end -digits 3
}

endpoint_report "before"

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# A register by its RTL name, whatever suffix synthesis gave its flop
proc register {name} {
    global block
    foreach suffix {$_DFF_P_ $_DFF_PP0_ $_DFF_PP1_ $_DFFE_PP_ $_DFFE_PP0P_ $_DFFE_PP1P_} {
        set inst [$block findInst [db_name $name$suffix]]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no flop for register $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {places} {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

proc net_location {net} {
    global dbu
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [location [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
    }
    error "net [$net getName] has no driver"
}

# The net itself or a buffered copy of it with room for one more sink,
# nearest to a place
proc tap {net place} {
    global fanout_limit
    set best ""
    set best_distance 1e9
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue candidate]
        if {[sink_count $candidate] < $fanout_limit && ![top_metal $candidate]} {
            set candidate_distance [distance [net_location $candidate] $place]
            if {$candidate_distance < $best_distance} {
                set best $candidate
                set best_distance $candidate_distance
            }
        }
        foreach iterm [$candidate getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                lappend queue [pin_net [$iterm getInst] X]
            }
        }
    }
    if {$best eq ""} {
        set best [split_net $net]
    }
    return $best
}

# A net with no room gets a spare buffer beside its driver, which takes
# over its scan load, or its farthest load if it has none, and the new one
proc split_net {net} {
    set place [net_location $net]
    set moved ""
    set moved_distance -1.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load_distance [distance [location [$iterm getInst]] $place]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set load_distance 1e9
        }
        if {$load_distance > $moved_distance} {
            set moved $iterm
            set moved_distance $load_distance
        }
    }
    set name [string map {\\ {} [ _ ] {} . _} [$net getName]]
    set gate [take_spare buf $place copy_$name]
    join_pins $gate [list A $net]
    set copy [output_net $gate X eco2_copy_$name]
    touch $net
    release $net
    $moved disconnect
    $moved connect $copy
    return $copy
}

# The net that a signal starts from, through buffers and inverters, with
# the parity of the inversions on the way
proc net_root {net} {
    set inversions 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
            set net [pin_net $inst A]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set net [pin_net $inst A]
            incr inversions
        } else {
            break
        }
    }
    list [$net getName] [expr {$inversions % 2}]
}

# Nets whose wires reach TopMetal1, which a signal net does only through
# TopVia1
set top_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA && [string match TopVia1* [[$decoder getTechVia] getName]]} {
            dict set top_nets [$net getName] 1
            break
        }
    }
}
puts "eco2: [dict size $top_nets] nets reach TopMetal1 and are left alone"

proc top_metal {net} {
    dict exists $::top_nets [$net getName]
}

# Flops of release 2.1 by place. Spare flops are left out.
set start_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flops && ![string match ${spare_prefix}* [$inst getName]]} {
        lappend start_flops [list $inst [location $inst]]
    }
}

# The net on a pin of a flop near a place that carries the same signal as
# the twin's, from the same root and with room for one more sink. Only
# flops whose names match the pattern count. For a clock this is a leaf of
# the twin's branch, behind the same gate or none.
proc sibling_net {twin pin place {pattern *}} {
    global start_flops fanout_limit
    set root [net_root [pin_net $twin $pin]]
    set best ""
    set best_distance 1e9
    foreach entry $start_flops {
        lassign $entry inst inst_place
        set flop_distance [distance $inst_place $place]
        if {$flop_distance >= $best_distance || ![string match $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [sink_count $net] >= $fanout_limit || [top_metal $net]} {
            continue
        }
        if {[net_root $net] eq $root} {
            set best $net
            set best_distance $flop_distance
        }
    }
    if {$best eq ""} {
        error "no net like [$twin getName]/$pin with room near $place"
    }
    return $best
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Free spares by kind, the suffix of their names. A function takes the
# nearest free spare of the kinds that can serve it.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp "^(${spare_prefix}\\d+_\\d+)_(\\w+)$" [$inst getName] -> group kind]} {
        dict lappend spares $kind [list $inst [location $inst] $group]
    }
}

set used_spares  {}
set touched_nets {}

proc touch {net} {
    global touched_nets
    if {[top_metal $net]} {
        error "net [$net getName] reaches TopMetal1 and cannot be routed again"
    }
    if {$net ni $touched_nets} {
        lappend touched_nets $net
    }
}

proc take_spare {kinds place function} {
    global spares used_spares
    set best ""
    set best_distance 1e9
    foreach kind $kinds {
        if {![dict exists $spares $kind]} {
            continue
        }
        foreach entry [dict get $spares $kind] {
            lassign $entry inst inst_place group
            set inst_distance [distance $inst_place $place]
            if {$inst_distance < $best_distance} {
                set best [list $kind $entry]
                set best_distance $inst_distance
            }
        }
    }
    if {$best eq ""} {
        error "no free spare of kind $kinds for $function"
    }
    lassign $best kind entry
    lassign $entry inst inst_place group
    set free [dict get $spares $kind]
    dict set spares $kind [lsearch -all -inline -not -exact $free $entry]
    lappend used_spares [list $inst $group $function]
    release $inst
    return $inst
}

# Spare cells and their tie nets are held against repair, and are held
# again once routed
set released {}

proc release {object} {
    global released
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch false
        lappend released $object
    }
}

# A spare's input leaves its tie for the given net
proc join_pins {inst pairs} {
    foreach {pin net} $pairs {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            release $old
            $iterm disconnect
            touch $old
        }
        release $net
        $iterm connect $net
        touch $net
    }
}

proc output_net {inst pin name} {
    global block
    set net [odb::dbNet_create $block [db_name $name]]
    if {$net eq "NULL"} {
        error "net $name could not be made"
    }
    join_pins $inst [list $pin $net]
    return $net
}

# A spare's input that stays on a tie, checked for the level the function
# needs
proc tied {inst pin level} {
    set net [pin_net $inst $pin]
    if {![string match *_$level [$net getName]]} {
        error "[$inst getName]/$pin is on [$net getName], not tied $level"
    }
}

# Two-input gates from the wider spares, with the other inputs on their
# non-controlling ties
proc nand2 {a b place function} {
    set gate [take_spare {nand2 nand4a nand4b} $place $function]
    join_pins $gate [list A $a B $b]
    foreach pin {C D} {
        if {[$gate findITerm $pin] ne "NULL"} {
            tied $gate $pin high
        }
    }
    output_net $gate Y eco2_$function
}

proc and2 {a b place function} {
    set gate [take_spare {a21o mux2} $place $function]
    if {[string match *_a21o [$gate getName]]} {
        join_pins $gate [list A1 $a A2 $b]
        tied $gate B1 low
    } else {
        join_pins $gate [list A1 $a S $b]
        tied $gate A0 low
    }
    output_net $gate X eco2_$function
}

proc nor_gate {inputs place function} {
    set kinds [expr {[llength $inputs] <= 2 ? {nor2 nor4} : {nor4}}]
    set gate [take_spare $kinds $place $function]
    set pins {}
    foreach pin {A B C D} net $inputs {
        if {$net ne ""} {
            lappend pins $pin $net
        } elseif {[$gate findITerm $pin] ne "NULL"} {
            tied $gate $pin low
        }
    }
    join_pins $gate $pins
    output_net $gate Y eco2_$function
}

# A used flop's clock, reset and scan enable join nets like its twin's
proc flop {function place clock reset} {
    set inst [take_spare sdfrbpq $place $function]
    join_pins $inst [list CLK $clock RESET_B $reset]
    return $inst
}

# -----------------------------------------------------------------------------
# Ring node: STATUS write decode, clear mask and request
# -----------------------------------------------------------------------------

# A STATUS write commits when commit_armed is set, ring_in_valid is low and
# the address is 0x09
set armed     [register u_ring.commit_armed]
set ring_site [location $armed]

proc ring_input {name place} {
    global block
    tap [[$block findBTerm $name] getNet] $place
}

proc address_bit {bit place} {
    tap [pin_net [register "u_ring.address\[$bit\]"] Q] $place
}

set address_high [nor_gate [lmap bit {7 6 5 4} {address_bit $bit $ring_site}] $ring_site ring_address_high]
set address_mid  [nor_gate [lmap bit {2 1} {address_bit $bit $ring_site}] $ring_site ring_address_mid]

set gate [take_spare {nand4a nand4b} $ring_site ring_address_status_n]
join_pins $gate [list A $address_high B $address_mid C [address_bit 3 $ring_site] D [address_bit 0 $ring_site]]
set address_status_n [output_net $gate Y eco2_ring_address_status_n]

set gate [take_spare inv $ring_site ring_armed_n]
join_pins $gate [list A [tap [pin_net $armed Q] $ring_site]]
set armed_n [output_net $gate Y eco2_ring_armed_n]

set status_write [nor_gate [list [ring_input ring_in_valid $ring_site] $armed_n $address_status_n] \
    $ring_site ring_status_write]

# The request and every mask flop sit on the nearest ring_clk leaf with room.
# The mask flops keep their reset tied inactive.
set ring_twin  [register u_ring.write_refused]
set request [flop u_ring.clear_request $ring_site \
    [sibling_net $ring_twin CLK $ring_site u_ring.*] [sibling_net [register u_ring.request] RESET_B $ring_site]]
join_pins $request [list D $status_write]
set request_q [output_net $request Q eco2_ring_clear_request]

# The write reaches the eight load multiplexers through two buffers, so
# that no net has more than eight sinks
set mask_places {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend mask_places [location [register "u_ring.data_shift\[[expr {$bit + 4}]\]"]]
}
set write_copies {}
foreach half {0 1} {
    set place [centre [lrange $mask_places [expr {4 * $half}] [expr {4 * $half + 3}]]]
    set gate [take_spare buf $place ring_status_write_$half]
    join_pins $gate [list A $status_write]
    lappend write_copies [output_net $gate X eco2_ring_status_write_$half]
}

set mask {}
for {set bit 0} {$bit < 8} {incr bit} {
    set data  [register "u_ring.data_shift\[[expr {$bit + 4}]\]"]
    set place [lindex $mask_places $bit]
    set inst  [take_spare sdfrbpq $place "u_ring.clear_mask\[$bit\]"]
    set group [string range [$inst getName] 0 end-8]
    join_pins $inst [list CLK [sibling_net $ring_twin CLK [location $inst] u_ring.*] \
        RESET_B [pin_net [$block findInst ${group}_tiehi] L_HI]]
    set q [output_net $inst Q "eco2_ring_clear_mask_$bit"]
    set gate [take_spare mux2 [location $inst] "ring_clear_mask_load_$bit"]
    join_pins $gate [list A0 $q A1 [tap [pin_net $data Q] $place] S [lindex $write_copies [expr {$bit / 4}]]]
    join_pins $inst [list D [output_net $gate X "eco2_ring_clear_mask_next_$bit"]]
    lappend mask $inst $q
}

# -----------------------------------------------------------------------------
# Ring node: ID 0x4744_0102
# -----------------------------------------------------------------------------

# The ID is loaded into data_shift with the address byte 0x00 at byte
# count 1, so bit 1 gains that term and bit 0 loses it. byte_count leaves
# reset at 7, and its flops hold the complement, so count 1 reads 0, 1, 1.
set byte_count {}
for {set bit 0} {$bit < 3} {incr bit} {
    set inst [register "u_ring.byte_count\[$bit\]"]
    if {![string match {*$_DFFE_PP1P_} [$inst getName]]} {
        error "[$inst getName] is not the complement flop of a set register"
    }
    lappend byte_count [tap [pin_net $inst Q] $ring_site]
}

set id_site [location [register "u_ring.data_shift\[0\]"]]
set id_high [nor_gate [lmap bit {7 6 5 4} {ring_input "ring_in_data\[$bit\]" $id_site}] $id_site ring_id_high]
set id_low  [nor_gate [lmap bit {3 2 1 0} {ring_input "ring_in_data\[$bit\]" $id_site}] $id_site ring_id_low]

set gate [take_spare {nand4a nand4b} $id_site ring_id_count_n]
join_pins $gate [list A $id_high B $id_low C [lindex $byte_count 1] D [lindex $byte_count 2]]
set id_count_n [output_net $gate Y eco2_ring_id_count_n]
set id_load    [nor_gate [list $id_count_n [lindex $byte_count 0]] $id_site ring_id_load]
set valid      [ring_input ring_in_valid $id_site]

set flop_one [register "u_ring.data_shift\[1\]"]
set old_one  [pin_net $flop_one D]
set gate [take_spare a21o $id_site ring_id_bit_1]
join_pins $gate [list A1 $id_load A2 $valid B1 $old_one]
join_pins $flop_one [list D [output_net $gate X eco2_ring_id_bit_1]]

set id_taken_n [nand2 $id_load $valid $id_site ring_id_taken_n]
set flop_zero  [register "u_ring.data_shift\[0\]"]
set old_zero   [pin_net $flop_zero D]
set gate [take_spare a21o $id_site ring_id_bit_0]
join_pins $gate [list A1 $old_zero A2 $id_taken_n]
tied $gate B1 low
join_pins $flop_zero [list D [output_net $gate X eco2_ring_id_bit_0]]

# -----------------------------------------------------------------------------
# Configuration synchronizer: request synchronizer and edge flop
# -----------------------------------------------------------------------------

# The three flops hang on the ungated core_clk leaves of config_sync and on
# the core reset. Each stage takes the free spare flop nearest the last, so
# that the synchronizer's stages stand close together.
set core_twin  [register u_config.core_readout_busy]
set core_site  [location [register u_config.u_req_sync.meta]]
set core_reset [pin_net $core_twin RESET_B]

set stages {}
set place  $core_site
foreach function {u_config.u_clear_sync.meta u_config.u_clear_sync.q u_config.clear_request_seen} {
    set inst  [take_spare sdfrbpq $place $function]
    set place [location $inst]
    join_pins $inst [list CLK [sibling_net $core_twin CLK [location $inst] u_config.*] \
        RESET_B [sibling_net $core_twin RESET_B [location $inst]]]
    lappend stages $inst
}
lassign $stages meta last seen
join_pins $meta [list D $request_q]
set meta_q [output_net $meta Q eco2_core_clear_meta]
join_pins $last [list D $meta_q]
set last_q [output_net $last Q eco2_core_clear_sync]
join_pins $seen [list D $last_q]
set seen_q [output_net $seen Q eco2_core_clear_seen]

# The pulse is the synchronized request while the edge flop is still low
set gate [take_spare mux2 [location $seen] core_status_clear]
join_pins $gate [list A0 $last_q S $seen_q]
tied $gate A1 low
set pulse [output_net $gate X eco2_core_status_clear]

# -----------------------------------------------------------------------------
# Lane status flops
# -----------------------------------------------------------------------------

# The status flop's own output is masked where it enters its next state,
# st & ~(pulse & mask), so that the event still wins. Only gates whose
# output has no other load are followed back from the D input.
proc next_state_loads {flop} {
    set q [pin_net $flop Q]
    set loads {}
    set queue [list [list [pin_net $flop D] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        set driver [net_driver $net]
        if {$driver eq "" || $depth > 4} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::scan_flops} {
            continue
        }
        if {$depth > 0 && [sink_count $net] != 1} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isOutputSignal] || $input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
                continue
            }
            if {$input eq $q} {
                lappend loads $iterm
            } else {
                lappend queue [list $input [expr {$depth + 1}]]
            }
        }
    }
    if {[llength $loads] == 0} {
        error "no load of [$flop getName] in its own next state"
    }
    return $loads
}

# STATUS bits 4 to 11 in mask order
set status_bits {}
foreach kind {fifo_overflow overlap dropped overload} {
    foreach lane {0 1} {
        lappend status_bits [list $lane $kind]
    }
}

foreach lane {0 1} {
    set places {}
    foreach kind {fifo_overflow overlap dropped overload} {
        lappend places [location [register "g_lane\[$lane\].u_lane.st_$kind"]]
    }
    set place [centre $places]
    set gate [take_spare buf $place lane${lane}_status_clear]
    join_pins $gate [list A $pulse]
    set lane_pulse($lane) [output_net $gate X eco2_lane${lane}_status_clear]
}

# Where the status output reaches TopMetal1, the mask goes onto the other
# input of the AND term that the output enters instead, which gives the
# same next state
set and_partners {
    and2  {A B B A}
    nand2 {A B B A}
    a21o  {A1 A2 A2 A1}
    a21oi {A1 A2 A2 A1}
    a22o  {A1 A2 A2 A1 B1 B2 B2 B1}
    a22oi {A1 A2 A2 A1 B1 B2 B2 B1}
}

foreach entry $status_bits {mask_inst mask_q} $mask {
    lassign $entry lane kind
    set flop  [register "g_lane\[$lane\].u_lane.st_$kind"]
    set place [location $flop]
    set loads [next_state_loads $flop]
    set clear [nand2 $lane_pulse($lane) $mask_q $place lane${lane}_${kind}_clear_n]
    set q     [pin_net $flop Q]
    if {![top_metal $q]} {
        set held [and2 $q $clear $place lane${lane}_${kind}_held]
        foreach iterm $loads {
            touch $q
            release $q
            $iterm disconnect
            $iterm connect $held
        }
        continue
    }
    foreach iterm $loads {
        set gate [$iterm getInst]
        regsub {^sg13g2_(.*)_\d+$} [[$gate getMaster] getName] {\1} function
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $and_partners $function] || ![dict exists [dict get $and_partners $function] $pin]} {
            error "[$flop getName] reaches TopMetal1 and enters [$gate getName]/$pin outside an AND term"
        }
        set partner [$gate findITerm [dict get $and_partners $function $pin]]
        set term    [$partner getNet]
        set held    [and2 $term $clear $place lane${lane}_${kind}_held]
        touch $term
        release $term
        $partner disconnect
        $partner connect $held
        puts "eco2: [$flop getName] reaches TopMetal1, so [$gate getName]/[[$partner getMTerm] getName] takes the mask"
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The scan input that a net reaches, through buffers, inverter pairs and
# delay cells
proc scan_successor {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue candidate]
        foreach iterm [$candidate getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
                lappend queue [pin_net [$iterm getInst] X]
            } elseif {[string match sg13g2_inv_* $cell]} {
                lappend queue [pin_net [$iterm getInst] Y]
            }
        }
    }
    return ""
}

set chain_of {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        set net [$bterm getNet]
        set position 0
        while {[set scan_input [scan_successor $net]] ne ""} {
            set inst [$scan_input getInst]
            dict set chain_of [$inst getName] [list $chain $position]
            set net [pin_net $inst Q]
            incr position
        }
    }
}

# A segment of new flops goes into the chain link ahead of the chain flop
# nearest to its start, on the same clock root, and takes its scan enable
# from a net like that flop's
proc splice {segment twin} {
    global start_flops chain_of
    set root  [net_root [pin_net $twin CLK]]
    set place [location [lindex $segment 0]]
    set best ""
    set best_distance 1e9
    foreach entry $start_flops {
        lassign $entry inst inst_place
        set name [$inst getName]
        if {![dict exists $chain_of $name] || [lindex [dict get $chain_of $name] 1] == 0} {
            continue
        }
        set inst_distance [distance $inst_place $place]
        if {$inst_distance < $best_distance && [net_root [pin_net $inst CLK]] eq $root &&
            ![top_metal [pin_net $inst SCD]]} {
            set best $inst
            set best_distance $inst_distance
        }
    }
    if {$best eq ""} {
        error "no chain link for [[lindex $segment 0] getName]"
    }
    set feed [pin_net $best SCD]
    foreach inst $segment {
        join_pins $inst [list SCD $feed SCE [sibling_net $best SCE [location $inst]]]
        set feed [pin_net $inst Q]
    }
    join_pins $best [list SCD $feed]
    lassign [dict get $chain_of [$best getName]] chain position
    puts [format "eco2: %d flops enter chain %d ahead of %s" [llength $segment] $chain [$best getName]]
}

# The ring flops in a path of nearest neighbours from the request
set ring_flops [list $request]
set left [lmap {inst q} $mask {set inst}]
while {[llength $left] > 0} {
    set here [location [lindex $ring_flops end]]
    set next [lindex [lsort -real -index 1 [lmap inst $left {list $inst [distance [location $inst] $here]}]] 0 0]
    lappend ring_flops $next
    set left [lsearch -all -inline -not -exact $left $next]
}
splice $ring_flops $ring_twin
splice $stages $core_twin

# -----------------------------------------------------------------------------
# Used spares
# -----------------------------------------------------------------------------

set used_file [open $eco_dir/spares_used.csv w]
puts $used_file "# written by flow/eco2.tcl"
puts $used_file "spare,master,group,function,x,y"
foreach entry $used_spares {
    lassign $entry inst group function
    lassign [location $inst] x y
    puts $used_file [format "%s,%s,%s,%s,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] $group $function $x $y]
    puts [format "eco2: %-24s %-18s %-40s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $function $x $y]
}
close $used_file

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. No cell moves, so no
# placement step runs.
set rerouted_file [open $eco_dir/nets_rerouted.txt w]
foreach net $touched_nets {
    puts $rerouted_file [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $rerouted_file
puts "eco2: [llength $used_spares] spare cells used, [llength $touched_nets] nets to route"

global_route -start_incremental
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -output_drc $eco_dir/5_route_drc.rpt \
    -verbose 1
check_router_drc $eco_dir/5_route_drc.rpt

foreach object $released {
    $object setDoNotTouch true
}

# No rerouted net may have reached TopMetal1
foreach net $touched_nets {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA && [string match TopVia1* [[$decoder getTechVia] getName]]} {
            layout_fail "rerouted net [$net getName] reaches TopMetal1"
            break
        }
    }
}

# -----------------------------------------------------------------------------
# Cells against the start
# -----------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        layout_fail "cell $name was added"
        incr changed
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        layout_fail "cell $name changed master, place or orientation"
        incr changed
    }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
    layout_fail "cell $name was removed"
    incr changed
}
puts "eco2: $changed cells added, removed, resized or moved"

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
drt::check_drc -output_file $eco_dir/6_final_drc.rpt

write_db      $eco_dir/6_final.odb
write_def     $eco_dir/6_final.def
write_verilog -remove_cells $fill_cells $eco_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef  $eco_dir/6_final.spef

endpoint_report "after"
report_corner_timing
foreach inst [lmap entry $used_spares {lindex $entry 0}] {
    if {[[$inst getMaster] getName] in $scan_flops} {
        set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        report_checks -path_delay max -scenes slow -to $inputs -format end -digits 3
        report_checks -path_delay min -scenes fast -to $inputs -format end -digits 3
    }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_constrained
check_macros
check_supplies
check_routed
check_router_drc $eco_dir/6_final_drc.rpt
check_slack
if {[check_antennas] > 0} {
    layout_fail "antenna violations on the routed layout"
}

layout_verdict "metal-only ECO"
