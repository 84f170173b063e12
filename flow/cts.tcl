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

# The platform prices clock wires at the average of all layers. The tree is
# routed on M5 and above, so its estimate takes M5.
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# The tree builder gives macros a branch of their own and clocks them well
# before the registers. Their clock pins are taken off here and joined to the
# nearest leaf of the register tree once it stands.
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
        if {[sta::is_clock [get_pins [$iterm getName]]]} {
            lappend macro_clocks $iterm [$net getName]
            $iterm disconnect
        }
    }
}

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -max_skew 30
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
    $iterm connect $best
    puts [format "macro clock %s on %s, %.1f um from its driver" \
        [$iterm getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# port budgets behind the tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Sign-off holds scan_en low in the functional mode and shifts at 100 MHz, but
# the flow leaves it free for hold repair. Its setup at the core clock is no
# real path, so repair is kept off it.
set_false_path -setup -from [get_ports scan_en]

# scripted registers
set scripted {}
set file [open $results/columns.sites]
while {[gets $file line] >= 0} {
    set inst [$block findInst [lindex [split $line "\t"] 0]]
    if {$inst ne "NULL"} {
        lappend scripted $inst
    }
}
close $file

# repair at both corners
# Hold is repaired with a margin of 15 ps, which covers the rise from the
# placement estimate to the extracted wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
foreach inst $scripted {
    $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $scripted {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# clock and timing reports
estimate_parasitics -placement
set report $results/cts.rpt
set channel [open $report w]
foreach scene {slow fast} {
    puts $channel [format "mean register arrival %s clk_core %.1f" $scene [mean_clock_arrival clk_core $scene]]
    foreach {iterm name} $macro_clocks {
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

save_stage 11_cts
