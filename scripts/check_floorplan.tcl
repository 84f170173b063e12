source [file join [file dirname [info script]] .. flow settings.tcl]

# targets of the specification
set start_utilization 0.56
set aspect_limit 1.3
set chain_limit 700
set top_signal_layer M7
set supply_layers {M8 M9}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}

# flow settings
if {$target_utilization != $start_utilization} {
    fail "settings: utilization $target_utilization, target $start_utilization"
}
if {$max_aspect > $aspect_limit} {
    fail "settings: aspect limit $max_aspect over $aspect_limit"
}
if {$max_routing_layer ne $top_signal_layer} {
    fail "settings: top routing layer $max_routing_layer, target $top_signal_layer"
}
foreach layer [list $min_routing_layer $min_signal_layer] {
    if {[lsearch $layer_order $layer] < 0 || [lsearch $layer_order $layer] > [lsearch $layer_order $top_signal_layer]} {
        fail "settings: routing layer $layer outside M1 to $top_signal_layer"
    }
}
foreach layer $supply_layers {
    if {$layer ni $grid_layers} {
        fail "settings: grid lacks $layer"
    }
}
if {$scan_chain_limit > $chain_limit} {
    fail "settings: chain limit $scan_chain_limit over $chain_limit"
}

# placed design
need_file $results/10_detail_place.odb
read_db $results/10_detail_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set m4_track_step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
set die [$block getDieArea]

# starting utilization
# It is taken from the components of the register-column stage, before
# placement adds buffers, with the areas of the masters named there.
need_file $results/7_columns.def
set file [open $results/7_columns.def]
set in_components 0
set placed_area 0.0
set components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "unknown master $master_name in the column stage"
            continue
        }
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
        incr components
    }
}
close $file
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$placed_area / $core_area}]
puts [format "start utilization %.2f%% over %d components" [expr {100 * $utilization}] $components]
if {$components == 0 || $utilization > $start_utilization} {
    fail [format "start utilization %.2f%%, at most %.1f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
}
# An outline sized from the netlist must be the smallest in whole row pairs:
# one row pair less would take the start utilization over its target.
if {$outline_from_netlist} {
    set smaller [expr {$placed_area / (double([$core dx]) * ([$core dy] - round(2 * $row_height * 1000)))}]
    puts [format "start utilization one row pair lower %.2f%%" [expr {100 * $smaller}]]
    if {$smaller <= $start_utilization} {
        fail [format "start utilization %.2f%% is more than one row pair below %.1f%%" \
            [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
    }
}
set die_um [list [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
puts [format "die %.3f x %.3f um" {*}$die_um]
if {[llength $die_outline] != 2} {
    fail "settings: no fixed outline"
    set die_outline {0 0}
}
foreach got $die_um want $die_outline {
    if {abs($got - $want) > 0.0005} {
        fail [format "die %.3f x %.3f um, outline %.3f x %.3f um" {*}$die_um {*}$die_outline]
        break
    }
}
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "core %.3f x %.3f um, aspect %.3f" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $aspect]
if {$aspect > $aspect_limit || 1.0 / $aspect > $aspect_limit} {
    fail [format "core aspect ratio %.3f" $aspect]
}

# macros: bands, orientation, pin side
set stores {}
set robs {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $store_master} {
        if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
            fail "store macro [$inst getName] names no lane"
            continue
        }
        dict lappend stores $lane $inst
        lappend macros $inst
    } elseif {$master eq $rob_master} {
        lappend robs $inst
        lappend macros $inst
    }
}

proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            set pin [$iterm getBBox]
            set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
            incr count
        }
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    return [expr {$sum / $count < $center ? "west" : "east"}]
}

set expected [dict create \
    0 {north MY east R0 west} \
    1 {south R180 east MX west}]
if {[lsort [dict keys $stores]] ni {0 {0 1}}} {
    fail "store macros of lanes [lsort [dict keys $stores]], expected lane 0, or lanes 0 and 1"
}
foreach lane [lsort [dict keys $stores]] {
    if {![dict exists $expected $lane] || [llength [dict get $stores $lane]] != 2} {
        fail "lane $lane: expected two store macros"
        continue
    }
    lassign [dict get $expected $lane] band west_orient west_pins east_orient east_pins
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [dict get $stores $lane]] west east
    foreach inst [list $west $east] orient [list $west_orient $east_orient] pins [list $west_pins $east_pins] {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName]: orientation [$inst getOrient], expected $orient"
        }
        if {[pin_side $inst] ne $pins} {
            fail "[$inst getName]: pins face [pin_side $inst], expected $pins towards the register columns"
        }
        # the macro stage lowers each memory by less than one M4 track pitch
        # so that its pins sit on tracks, and that gap still counts as flush
        if {$band eq "north"} {
            set gap [expr {[$core yMax] - [$box yMax]}]
        } else {
            set gap [expr {[$box yMin] - [$core yMin]}]
        }
        if {$gap < 0 || $gap >= $m4_track_step} {
            fail "[$inst getName]: not flush with the $band core edge (gap $gap nm)"
        }
    }
}
if {[llength $robs] != 4} {
    fail "expected four reorder-buffer macros, found [llength $robs]"
}
foreach inst $robs {
    if {[$inst getOrient] ne "R0" || [pin_side $inst] ne "west"} {
        fail "[$inst getName]: orientation [$inst getOrient] with pins [pin_side $inst], expected R0 facing west"
    }
    if {[$core xMax] - [[$inst getBBox] xMax] > 2 * $east_strip * 1000} {
        fail "[$inst getName]: not near the east edge"
    }
    set period [expr {round($macro_track_period * 1000)}]
    if {([[$inst getBBox] xMin] - round($rob_track_phase * 1000)) % $period != 0} {
        fail "[$inst getName]: pin edge at x [expr {[[$inst getBBox] xMin] / 1000.0}] um, off the offset $rob_track_phase um on the $macro_track_period um track period"
    }
}

# core ring, band and column sizes
set dbu [$block getDbUnitsPerMicron]
set ring [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
foreach margin $ring pitch {site_width row_height site_width row_height} count {core_margin_sites core_margin_rows core_margin_sites core_margin_rows} {
    if {$margin != round([set $count] * [set $pitch] * $dbu)} {
        fail "core ring [expr {$margin / double($dbu)}] um, expected [set $count] of [set $pitch] um"
    }
}
set store [$db findMaster $store_master]
set rob [$db findMaster $rob_master]
set column_height [expr {4 * [$rob getHeight] + 3 * round($rob_gap * $dbu) + 2 * round($macro_halo * $dbu)}]
if {[$core dy] < $column_height} {
    fail "core height [expr {[$core dy] / double($dbu)}] um under the reorder-buffer column's [expr {$column_height / double($dbu)}] um"
}
set least_gap [expr {round([least_lane_gap [expr {[$store getHeight] / double($dbu)}]] * $dbu)}]
foreach lane [lsort [dict keys $stores]] {
    set boxes [lsort -integer -index 0 [lmap inst [dict get $stores $lane] {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax]
    }]]
    set gap [expr {[lindex $boxes 1 0] - [lindex $boxes 0 1]}]
    puts [format "lane %s gap %.3f um, least %.3f um" $lane [expr {$gap / double($dbu)}] [expr {$least_gap / double($dbu)}]]
    if {$gap < $least_gap} {
        fail "lane $lane: gap between the store macros [expr {$gap / double($dbu)}] um, under [expr {$least_gap / double($dbu)}] um"
    }
}

# register port flops beside their pins
if {$register_port_place eq "west"} {
    set port_x0 [$die xMin]
    set port_x [expr {[$die xMin] + round($register_port_share * [$die dx])}]
    set port_y [expr {[$core yMin] + round($register_port_rows * $row_height * $dbu)}]
} else {
    # the channel east of the south band, with at most the rows that the
    # port's cells need at their density
    lassign [register_port_channel $block] channel_x0 channel_x1
    set port_x0 [expr {round($channel_x0 * $dbu)}]
    set port_x [expr {round($channel_x1 * $dbu)}]
    set port_area 0.0
    foreach inst [$block getInsts] {
        if {[regexp $register_port_pattern [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
            set port_area [expr {$port_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
        }
    }
    set port_rows [expr {int(ceil($port_area / $register_port_density / ($channel_x1 - $channel_x0) / $row_height)) + 2}]
    set port_y [expr {[$core yMin] + round($port_rows * $row_height * $dbu)}]
    puts [format "register port channel %.3f to %.3f um, up to %d rows" $channel_x0 $channel_x1 $port_rows]
    set south_band_stores 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $store_master && [[$inst getBBox] yMin] - [$core yMin] < $m4_track_step} {
            incr south_band_stores
            if {[[$inst getBBox] xMax] + round($macro_halo * $dbu) > $port_x0} {
                fail "[$inst getName] reaches into the register port's channel"
            }
        }
    }
    if {$south_band_stores != 2} {
        fail "the register port's channel needs the south band's two store macros, found $south_band_stores"
    }
}
set held 0
foreach inst [$block getInsts] {
    if {![regexp $register_port_pattern [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    incr held
    set box [$inst getBBox]
    if {[$box xMin] < $port_x0 || [$box xMax] > $port_x || [$box yMax] > $port_y} {
        fail "[$inst getName] lies outside the register port's rows beside its pins"
    }
}
puts "register port flops: $held"
if {$held == 0} {
    fail "no register port flops match $register_port_pattern"
}

# keep-outs around the macros
set halo [expr {round($macro_halo * 1000) - 1}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        fail "[$macro getName]: $intruders cells inside its keep-out of $macro_halo um"
    }
}

# pin edges
set edges {
    {curve_* clk_core rst_core_n} west
    {rec_* frame_*} east
    {cfg_* clk_cfg rst_cfg_n} south
    {scan_*} north
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {patterns edge} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set box [$bterm getBBox]
    set found ""
    if {[$box xMin] == [$die xMin]} { set found west }
    if {[$box xMax] == [$die xMax]} { set found east }
    if {[$box yMin] == [$die yMin]} { set found south }
    if {[$box yMax] == [$die yMax]} { set found north }
    if {$wanted eq "" || $found ne $wanted} {
        fail "port $name on edge '$found', expected '$wanted'"
    } elseif {$wanted eq "south" && $register_port_place eq "west" && [$box xMax] > ([$die xMin] + [$die xMax]) / 2} {
        fail "port $name is not at the west end of the south edge"
    } elseif {$wanted eq "south" && $register_port_place ne "west" && ([$box xMin] < $port_x0 || [$box xMax] > $port_x)} {
        fail "port $name is not in the register port's channel on the south edge"
    }
}

# supply pins and routing layers
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $layers $layer]} {
            fail "$net_name has no block pin on $layer"
        }
    }
    set wire_layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set wire_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $wire_layers $layer]} {
            fail "$net_name has no straps on $layer"
        }
    }
}
# A routed wire is read with the database's decoder, whose layer is that of
# the current segment or via end.
set top_index [lsearch $layer_order $top_signal_layer]
set decoder [odb::dbWireDecoder]
set layered [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_POINT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $layered && [lsearch $layer_order [[$decoder getLayer] getName]] > $top_index} {
            fail "net [$net getName] is routed above $top_signal_layer"
            break
        }
    }
}
puts "routed signal nets read: $routed_nets"


# scan chains
# Each chain is followed from its scan_in port through SI and QN to its
# scan_out port, and the clock of every flop is traced back to a clock port.
proc clock_root {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set cell [$driver getInst]
            foreach pin {CLK A} {
                set input [$cell findITerm $pin]
                if {$input ne "NULL"} {
                    return [clock_root $input [expr {$depth - 1}]]
                }
            }
        }
    }
    return ""
}

# Follows a net through repair buffers to the next scan input, or to the
# chain's scan_out port.
proc scan_load {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [$cell findITerm Y] ne "NULL"} {
                set next [[$cell findITerm Y] getNet]
                if {$next ne "NULL"} {
                    set found [scan_load $next [expr {$depth - 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

proc reaches_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [$cell findITerm Y] ne "NULL"} {
                set next [[$cell findITerm Y] getNet]
                if {$next ne "NULL" && [reaches_port $next $port [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set chained {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [scan_load $net 10] eq ""} {
        fail "chain $chain: scan_in drives no scan flop"
        continue
    }
    incr chain_count
    set clocks {}
    set length 0
    set flop [scan_load $net 10]
    while {$flop ne ""} {
        if {[dict exists $chained [$flop getName]]} {
            fail "chain $chain: [$flop getName] is on two chains or a loop"
            break
        }
        dict set chained [$flop getName] $chain
        dict set clocks [clock_root [$flop findITerm CLK] 20] 1
        incr length
        set net [[$flop findITerm QN] getNet]
        set flop [scan_load $net 10]
    }
    if {![reaches_port $net "scan_out\[$chain\]" 10]} {
        fail "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$length > $chain_limit} {
        fail "chain $chain holds $length flops, over $chain_limit"
    }
    if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
        fail "chain $chain mixes or loses clocks: [dict keys $clocks]"
    }
    puts [format "chain %2d: %4d flops on %s" $chain $length [dict keys $clocks]]
}
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        incr unchained
    }
}
if {$chain_count == 0 || $unchained > 0} {
    fail "$chain_count chains, $unchained scan flops on no chain"
}

if {[llength $failures] > 0} {
    puts "floorplan check: FAIL ([llength $failures])"
    exit 1
}
puts "floorplan check: PASS"
