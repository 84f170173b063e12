source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

set check $::env(VIEWS_CHECK)
file mkdir $check
set corners {ss ff}

# abstract in the layout tool
read_lef $tech_lef
read_lef $views/csx.lef
set master [[ord::get_db] findMaster csx]
if {$master eq "NULL"} {
    fail "csx.lef defines no macro csx"
    finish_step "views-check abstract"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[$master getType] ne "BLOCK"} {
    fail "csx is of class [$master getType], not BLOCK"
}
set lef_pins {}
set pin_layers {}
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set lef_pins $name [$mterm getIoType]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
            dict set edges [shape_edge [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] $width $height] 1
        }
    }
    set kind [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getSigType] : "SIGNAL"}]
    dict lappend pin_layers "$kind [lsort [dict keys $layers]]" $name
    if {$kind eq "SIGNAL"} {
        if {[dict size $edges] != 1 || [lindex [dict keys $edges] 0] ni {west east south north}} {
            fail "signal pin $name is not on exactly one edge ([dict keys $edges])"
        }
        dict incr sides [lindex [dict keys $edges] 0]
    }
}
foreach {supply type} {VDD POWER VSS GROUND} {
    if {![dict exists $pin_layers "$type M8 M9"] || $supply ni [dict get $pin_layers "$type M8 M9"]} {
        fail "$supply is not a $type pin on M8 and M9"
    }
}
set blocked {}
foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
}
set metal_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_signal [lsearch $metal_layers $max_routing_layer]
foreach layer $metal_layers {
    if {[lsearch $metal_layers $layer] <= $top_signal && ![dict exists $blocked $layer]} {
        fail "no blockage on $layer, which the block's signals use"
    }
    if {[lsearch $metal_layers $layer] > $top_signal && [dict exists $blocked $layer]} {
        fail "blockage on $layer, which holds only the supply straps"
    }
}
puts [format "csx.lef in the layout tool: %.3f x %.3f um, %d pins" $width $height [dict size $lef_pins]]
dict for {key names} $pin_layers {
    puts [format "  %-24s %4d pins" $key [llength $names]]
}
dict for {side count} $sides {
    puts [format "  %-24s %4d signal pins" $side $count]
}
puts "  blockages on [lsort -dictionary [dict keys $blocked]]"

# one-instance top
# Its ports and the instance's connections follow the LEF's pins, buses
# whole.
set widths [bus_widths [dict keys $lef_pins]]
set declarations {}
set connections {}
dict for {name width} $widths {
    if {$width eq "broken"} {
        fail "LEF pins of $name do not form a bus"
        continue
    }
    set bit [expr {$width == 1 ? $name : "$name\[0\]"}]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [dict get $lef_pins $bit]]
    set range [expr {$width == 1 ? "" : "\[[expr {$width - 1}]:0\] "}]
    lappend declarations "    $direction $range$name"
    lappend connections "        .$name\($name\)"
}
set wrapper $check/csx_top.v
write_text $wrapper "module csx_top (\n[join $declarations ,\n]\n);\n    csx u_csx (\n[join $connections ,\n]\n    );\nendmodule\n"

# models in the timer
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/csx_$corner.lib
}
read_verilog $wrapper
link_design csx_top

# Liberty pins against the LEF's
set model [liberty_arcs $views/csx_ss.lib]
set lib_pins [dict get $model pins]
set supply_pins {}
dict for {key names} $pin_layers {
    if {[lindex $key 0] ne "SIGNAL"} {
        lappend supply_pins {*}$names
    }
}
foreach name [dict keys $lef_pins] {
    if {$name in $supply_pins} {
        continue
    }
    if {![dict exists $lib_pins $name]} {
        fail "LEF pin $name has no Liberty pin"
    }
}
foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
        fail "Liberty pin $name has no LEF pin"
    }
}
foreach name [dict keys $lef_pins] {
    set pin [get_pins -quiet u_csx/$name]
    if {$pin ne "" && [string toupper [get_property $pin direction]] ne [dict get $lef_pins $name]} {
        fail "pin $name is [get_property $pin direction] in the Liberty and [dict get $lef_pins $name] in the LEF"
    }
}

# clocks and port delays
# The periods and each port's clock are those of the functional
# constraints. The two clocks are asynchronous at the top too.
set periods {}
set port_clocks {}
foreach line [split [read_text $views/csx_func.sdc] \n] {
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)} $line -> clock period]} {
        dict set periods $clock $period
    }
    if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction clock port]} {
        dict set port_clocks $port $clock
    }
}
if {[dict size $periods] != 2} {
    fail "csx_func.sdc gives [dict size $periods] clocks"
}
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set groups {}
foreach clock [dict keys $periods] {
    lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups
set timed {input 0 output 0}
dict for {name groups} $lib_pins {
    if {[llength $groups] == 0 || [dict exists $periods $name]} {
        continue
    }
    if {![dict exists $port_clocks $name]} {
        fail "csx_func.sdc gives $name no clock"
        continue
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        fail "model pin $name is no port of the top"
        continue
    }
    set clock [dict get $port_clocks $name]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $name]
    } else {
        set_output_delay 0 -clock $clock [get_ports $name]
    }
    dict incr timed $direction
}
puts "timed at the top: [dict get $timed input] inputs, [dict get $timed output] outputs"

# arcs at both corners
# With one view for two corners the fast corner would show the slow delays,
# so every output must leave earlier at FF than at SS.
foreach corner $corners {
    puts "== $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1
    set text [captured [list report_checks -path_delay max -scenes $corner -to [all_outputs] \
        -format end -group_path_count 10000 -endpoint_path_count 1 -digits 3 -no_line_splits]]
    set arrivals($corner) {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> port required arrival]} {
            dict set arrivals($corner) $port $arrival
        }
    }
    puts "$corner: [dict size $arrivals($corner)] outputs timed"
}
if {[dict size $arrivals(ss)] != [dict get $timed output] || [dict size $arrivals(ff)] != [dict get $timed output]} {
    fail "outputs reported: [dict size $arrivals(ss)] at SS and [dict size $arrivals(ff)] at FF, of [dict get $timed output]"
}
set slower 0
dict for {port arrival} $arrivals(ss) {
    if {![dict exists $arrivals(ff) $port] || [dict get $arrivals(ff) $port] >= $arrival} {
        incr slower
    }
}
if {$slower > 0} {
    fail "$slower outputs are no earlier at FF than at SS"
}
set ratios [lsort -real [lmap {port arrival} $arrivals(ss) {expr {[dict get $arrivals(ff) $port] / $arrival}}]]
puts [format "clock to output, FF over SS: %.2f to %.2f" [lindex $ratios 0] [lindex $ratios end]]
finish_step "views-check abstract"
