source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

read_db $views_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set supply_nets {VDD VSS}
set supply_layers {M8 M9}
set metal_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set signal_layers [lrange $metal_layers [lsearch $metal_layers $min_routing_layer] [lsearch $metal_layers $max_routing_layer]]

# layers in use
# Signal wires are decoded shape by shape, the supply by its special wires.
set wire_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        dict set wire_layers [[$decoder getLayer] getName] 1
    }
}
set supply_wire_layers {}
foreach net [$block getNets] {
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} {
                dict set supply_wire_layers [$net getName] [[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach layer [dict keys $wire_layers] {
    if {$layer ni $signal_layers} {
        fail "a signal wire is on $layer, outside $signal_layers"
    }
}
dict for {net layers} $supply_wire_layers {
    foreach layer $supply_layers {
        if {$net ni $supply_nets && [dict exists $layers $layer]} {
            fail "special net $net has wires on $layer"
        }
    }
}

# abstract
# Every layer in use is blocked over the whole block. M8 and M9 carry only
# the supply straps, which are the block's VDD and VSS pins, so their
# blockages are dropped and the top can route between the straps.
set abstract $views_work/csx.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set lines {}
set in_obs 0
set layer ""
set dropped {}
foreach line [split [string trimright [read_text $abstract] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\M} $line]} {
        set in_obs 0
    } elseif {$in_obs && ([regexp {^\s*LAYER\s+(\S+)} $line -> layer] || [regexp {^\s*RECT\M} $line])} {
        if {$layer in $supply_layers} {
            dict incr dropped $layer
            continue
        }
    }
    lappend lines $line
}
write_text $views/csx.lef [join $lines \n]\n
foreach layer $supply_layers {
    if {![dict exists $dropped $layer]} {
        fail "the abstract has no blockage on $layer to drop"
    }
}

# pins against the database
set macro [lef_macro $views/csx.lef]
lassign [dict get $macro size] lef_width lef_height
if {abs($lef_width - $die_width) > 0.001 || abs($lef_height - $die_height) > 0.001} {
    fail "LEF size $lef_width x $lef_height, die $die_width x $die_height"
}
set pins [dict get $macro pins]
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        fail "port $name has no LEF pin"
        continue
    }
    set pin [dict get $pins $name]
    set direction [dict get $pin direction]
    if {$direction ne [$bterm getIoType]} {
        fail "pin $name is $direction in the LEF and [$bterm getIoType] in the database"
    }
    set layers [lsort -unique [lmap shape [dict get $pin shapes] {lindex $shape 0}]]
    if {$name in $supply_nets} {
        if {$layers ne $supply_layers} {
            fail "supply pin $name is on $layers, not $supply_layers"
        }
        continue
    }
    if {[llength [dict get $pin shapes]] != 1} {
        fail "pin $name has [llength [dict get $pin shapes]] shapes"
        continue
    }
    set shape [lindex [dict get $pin shapes] 0]
    set edge [shape_edge [lrange $shape 1 4] $lef_width $lef_height]
    set layer [lindex $shape 0]

    # west and east pins on the horizontal pin layer, south and north on the vertical
    set expected_layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$edge ni {west east south north} || $layer ne $expected_layer} {
        fail "pin $name on $layer at the $edge edge"
    }

    # the same edge as the database's pin
    set box [$bterm getBBox]
    set placed [shape_edge [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] $die_width $die_height]
    if {$placed ne $edge} {
        fail "pin $name at the $edge edge in the LEF and the $placed edge in the database"
    }
    dict lappend sides "$edge $layer" $name
}
foreach name [dict keys $pins] {
    if {[$block findBTerm $name] eq "NULL"} {
        fail "LEF pin $name is no port of the block"
    }
}

# blockages
set blocked [dict keys [dict get $macro obs]]
foreach layer $signal_layers {
    if {$layer ni $blocked} {
        fail "no blockage on $layer"
    }
}
foreach layer $supply_layers {
    if {$layer in $blocked} {
        fail "blockage left on $layer"
    }
}

puts [format "LEF %s: %.3f x %.3f um, %d pins" $views/csx.lef $lef_width $lef_height [dict size $pins]]
foreach side [lsort [dict keys $sides]] {
    puts [format "  %-10s %4d pins" $side [llength [dict get $sides $side]]]
}
puts "  blockages on [lsort $blocked]"
puts "  signal wires on [lsort [dict keys $wire_layers]]"
finish_step "views lef"
