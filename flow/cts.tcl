source [file dirname [info script]]/settings.tcl

# both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results/10_detail_place.odb
read_sdc $sdc_func
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set block [ord::get_db_block]

# scripted registers
# They stay where the column script put them. They are held through this
# stage, so repair and legalization move the logic around them.
set scripted {}
set file [open $results/columns.sites]
while {[gets $file line] >= 0} {
    set inst [$block findInst [lindex [split $line "\t"] 0]]
    if {$inst ne "NULL"} {
        lappend scripted $inst
    }
}
close $file
foreach inst $scripted {
    $inst setPlacementStatus FIRM
}

# port buffers
# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# The platform's estimate for clock wires has nearly three times the
# resistance of M5 and overstates the tree's delay, so the estimate takes M5.
set_wire_rc -clock -layer M5

# memory clock gates off the tree
# A gate whose output drives only macro clock pins is the last stage of the
# tree at its macro, so it joins the tree once it stands, as ungated macro
# clock pins do.
set memory_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set macro_pins {}
    set other_loads 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
        } else {
            incr other_loads
        }
    }
    if {[llength $macro_pins] == 0 || $other_loads > 0} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    lappend memory_gates $inst [[$clock_pin getNet] getName] $macro_pins
    $clock_pin disconnect
}

# memory clock pins off the tree
# The tree is balanced over the registers alone, and the memories join it
# once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [lsearch -exact [lmap {gate source pins} $memory_gates {set gate}] [$driver getInst]] >= 0} {
            continue
        }
        if {[sta::is_clock [get_pins [$iterm getName]]]} {
            lappend macro_clocks $iterm [$net getName]
            $iterm disconnect
        }
    }
}

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -max_skew 30 {*}$clock_tree_options
set_propagated_clock [all_clocks]

# leaves of the register tree below a net
proc tree_leaves {net} {
    set leaves {}
    set clock_pin_seen 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet]]
                }
            }
        } elseif {![[$inst getMaster] isBlock]} {
            set clock_pin_seen 1
        }
    }
    if {$clock_pin_seen} {
        lappend leaves $net
    }
    return $leaves
}

# memory clock pins onto the register tree
# Each memory gets a copy of the nearest leaf buffer, driven from the same
# parent net. Its clock then arrives with that leaf's registers, and the
# memories' 25 fF clock pins stay off the leaf, whose slew they would spoil.
set macro_leaves {}
foreach {iterm name} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf [tree_leaves [$block findNet $name]] {
        lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the tree of $name for [$iterm getName]"
    }
    dict lappend macro_leaves [[$iterm getInst] getName] $iterm $best
}
dict for {macro pairs} $macro_leaves {
    lassign $pairs iterm leaf
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set parent ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    set pins {}
    foreach {iterm leaf} $pairs {
        $iterm connect $parent
        lappend pins [get_pins [$iterm getName]]
    }
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pins \
        -location [list [expr {$leaf_x / 1000.0}] [expr {$leaf_y / 1000.0}]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts "macro clock $macro beside [$leaf_buffer getName]"
}

# memory clock gates onto the register tree
# Each gate takes the place of a copy of a leaf buffer near its macro clock
# pin: it is driven from that leaf's parent net and placed beside the pin.
# Leaves of one tree hang at different depths, and the gate is slower than
# the buffer that it replaces, so of the parent and grandparent nets of the
# leaves near the pin that drive flops, the one is taken whose flops' arrival
# the pin then matches best, as the copied buffer did. The gate is sized up
# until the pin's slew at the slow corner is within release 2.0's worst macro
# clock slew, since one small gate gives a 25 fF pin several hundred ps.
set memory_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set memory_gate_slew 54.0
set memory_gate_candidates 6
set memory_gate_lines {}

proc driver_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
            return [$input getNet]
        }
    }
    return ""
}

proc worst_slew {pins} {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

# clock pins of the flops on a leaf net, leaving out the clock gates whose
# subtrees the builder hangs on early leaves
proc leaf_registers {leaf} {
    set pins {}
    foreach iterm [$leaf getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

foreach {gate source pins} $memory_gates {
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set pin_x [expr {$pin_x + $x / [llength $pins]}]
        set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }
    set leaves {}
    foreach leaf [tree_leaves [$block findNet $source]] {
        if {[llength [leaf_registers $leaf]] == 0} {
            continue
        }
        lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
        lappend leaves [list [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}] $leaf]
    }
    if {[llength $leaves] == 0} {
        error "no leaf of the tree of $source for [$gate getName]"
    }
    set leaves [lrange [lsort -real -index 0 $leaves] 0 [expr {$memory_gate_candidates - 1}]]

    set gate_name [$gate getName]
    set load_pins [lmap iterm $pins {get_pins [$iterm getName]}]
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    replace_cell [get_cells $gate_name] [lindex $memory_gate_sizes end]
    set best ""
    set best_error 1e12
    foreach candidate $leaves {
        set leaf [lindex $candidate 1]
        set parent [driver_input $leaf]
        if {$parent eq ""} {
            error "no buffer drives the leaf [$leaf getName]"
        }
        set grandparent [driver_input $parent]
        foreach net [concat [list $parent] [expr {$grandparent eq "" ? {} : [list $grandparent]}]] {
            set clock_pin [$gate findITerm CLK]
            if {[$clock_pin getNet] ne "NULL"} {
                $clock_pin disconnect
            }
            $clock_pin connect $net
            estimate_parasitics -placement
            set error [expr {abs([mean_arrival $load_pins] - [mean_arrival [leaf_registers $leaf]])}]
            if {$error < $best_error} {
                set best [list $leaf $net]
                set best_error $error
            }
        }
    }
    lassign $best best best_net
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best_net

    foreach size $memory_gate_sizes {
        replace_cell [get_cells $gate_name] $size
        estimate_parasitics -placement
        set slew [worst_slew $load_pins]
        if {$slew <= $memory_gate_slew} {
            break
        }
    }
    lappend memory_gate_lines [format "memory gate %s %s on %s beside %s, slew %.1f ps, arrival %+.1f ps against its registers" \
        $gate_name $size [$best_net getName] [[[$best getFirstOutput] getInst] getName] $slew \
        [expr {[mean_arrival $load_pins] - [mean_arrival [leaf_registers $best]]}]]
    puts [lindex $memory_gate_lines end]
}

# port registers' clock arrival
# The tree is balanced to its latest register, so its depth and the port
# registers' place in it follow the placement; the builder once sized two
# levels at BUFx8 where release 1.2's tree had BUFx12f and BUFx16f, and the
# port registers came 7 to 13 ps later than in 1.2, which the parent has timed
# against. The buffers between the root and the leaves above the port
# registers are stepped a size up or down, one at a time, taking each time the
# step that brings the interfaces' mean arrivals nearest to 1.2's.
# Clock gates and macros are not port registers, as for the interface
# arrivals that the layout is judged by.
proc is_port_register {cell} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    expr {$lib_cell ne "" && ![get_property $lib_cell is_clock_gate] && ![get_property $lib_cell is_macro]
        && ![get_property $lib_cell is_memory]}
}

proc port_clock_pins {inputs outputs} {
    set found {}
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
        if {[get_property $pin is_port] || ![is_port_register [get_cells -of_objects $pin]]} {
            continue
        }
        foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $cell_pin is_register_clock]} {
                dict set found [get_full_name $cell_pin] $cell_pin
            }
        }
    }
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]
            && [is_port_register [get_cells -of_objects $pin]]} {
            dict set found [get_full_name $pin] $pin
        }
    }
    return [dict values $found]
}

proc mean_rise {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# clock buffers above a register's clock pin, leaf first
proc clock_buffers_above {pin} {
    set above {}
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match {BUF*} [get_property [get_lib_cells -of_objects $cell] name]]} {
            break
        }
        lappend above [get_full_name $cell]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $above
}

proc port_excess {} {
    global port_pins port_arrival_target
    set excess {}
    dict for {name pins} $port_pins {
        dict set excess $name [expr {[mean_rise $pins] - [dict get $port_arrival_target $name]}]
    }
    return $excess
}

proc port_deviation {} {
    set sum 0.0
    foreach value [dict values [port_excess]] {
        set sum [expr {$sum + $value * $value}]
    }
    return $sum
}

set stepped 0
set port_arrival_lines {}
if {[dict size $port_arrival_target] > 0} {
    set size_up {
        BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
        BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
        BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
        BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    }
    set size_down [lreverse $size_up]
    set port_pins {}
    set trunk {}
    dict for {name ports} $port_interfaces {
        set pins [port_clock_pins {*}$ports]
        if {[llength $pins] == 0} {
            error "no port registers of $name"
        }
        dict set port_pins $name $pins
        foreach pin $pins {
            foreach cell [lrange [clock_buffers_above $pin] 1 end] {
                dict set trunk $cell 1
            }
        }
    }
    if {[dict size $trunk] == 0} {
        error "no clock buffers above the port registers"
    }

    estimate_parasitics -placement
    set stepped 0
    for {set round 0} {$round < 48} {incr round} {
        set excess [port_excess]
        puts "port arrival round $round: $excess"
        if {[tcl::mathfunc::max {*}[lmap value [dict values $excess] {expr {abs($value)}}]] <= $port_arrival_tolerance} {
            break
        }
        set base [port_deviation]
        set best {}
        set best_deviation $base
        foreach cell [dict keys $trunk] {
            set master [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
            foreach steps [list $size_up $size_down] {
                if {![dict exists $steps $master]} {
                    continue
                }
                replace_cell [get_cells $cell] [dict get $steps $master]
                estimate_parasitics -placement
                set deviation [port_deviation]
                replace_cell [get_cells $cell] $master
                if {$deviation < $best_deviation - 0.25} {
                    set best [list $cell [dict get $steps $master]]
                    set best_deviation $deviation
                }
            }
        }
        if {$best eq ""} {
            break
        }
        replace_cell [get_cells [lindex $best 0]] [lindex $best 1]
        incr stepped
        estimate_parasitics -placement
    }
    set port_arrival_lines {}
    dict for {name value} [port_excess] {
        lappend port_arrival_lines [format "port arrival slow %s %+.1f ps against release 1.2" $name $value]
    }
    puts "clock buffers stepped: $stepped"
    puts [join $port_arrival_lines \n]
}
detailed_placement

# port budgets behind the tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Sign-off holds scan_en low in the functional mode and shifts at 100 MHz, but
# the flow leaves it free for hold repair. Its setup at the core clock is no
# real path, so repair is kept off it.
set_false_path -setup -from [get_ports scan_en]

# repair at both corners
# Hold is repaired with a margin of 15 ps, which covers the rise from the
# placement estimate to the extracted wires.
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# clock and timing reports
estimate_parasitics -placement
set report $results/cts.rpt
set channel [open $report w]
puts $channel "clock buffers stepped for port arrival: $stepped"
puts $channel [join $port_arrival_lines \n]
puts $channel [join $memory_gate_lines \n]
set macro_clock_pins [lmap {iterm name} $macro_clocks {set iterm}]
foreach {gate source pins} $memory_gates {
    lappend macro_clock_pins {*}$pins
}
foreach iterm $macro_clock_pins {
    set pin [get_pins [$iterm getName]]
    puts $channel [format "macro clock %s arrival %.1f slew %.1f" [$iterm getName] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
foreach scene {slow fast} {
    puts $channel [format "mean register arrival %s clk_core %.1f" $scene [mean_clock_arrival clk_core $scene]]
    foreach iterm $macro_clock_pins {
        with_output_to_variable text [list report_arrival -scene $scene [get_pins [$iterm getName]]]
        puts $channel $text
    }
}
close $channel
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $report
    report_clock_latency -scenes $scene -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -digits 1 >> $report

foreach inst $scripted {
    $inst setPlacementStatus PLACED
}
save_stage 11_cts
