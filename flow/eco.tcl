source [file dirname [info script]]/settings.tcl

# both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $top_rc_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $top_rc_resistance -capacitance 1e-10
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set block [ord::get_db_block]

# pins over a slew or load limit at the slow corner
# Every line that reports a violation must be read, and the count must agree
# with the timer's own, so that a changed report cannot pass as clean.
proc limit_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators -scenes slow -no_line_splits -digits 2
    }
    set rows {}
    set kind ""
    set counts {slew 0 capacitance 0}
    foreach line [split $text \n] {
        if {[regexp {^\s*max (slew|capacitance)\s*$} $line -> kind]} {
            continue
        }
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
            if {$kind eq ""} {
                error "limit report row outside a section: $line"
            }
            lappend rows [list $pin $kind $limit $value]
            dict incr counts $kind
        } elseif {[string match *VIOLATED* $line]} {
            error "unread line in the limit report: $line"
        }
    }
    if {[dict get $counts slew] != [sta::max_slew_violation_count] \
            || [dict get $counts capacitance] != [sta::max_capacitance_violation_count]} {
        error "limit report gives $counts, the timer [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
    }
    return $rows
}

proc report_limits {channel title rows} {
    puts $channel [format "%s: %d pins over a limit at SS" $title [llength $rows]]
    foreach row [lsort -real -decreasing -index 3 $rows] {
        lassign $row pin kind limit value
        puts $channel [format "  %-56s %-12s %8.2f %8.2f" $pin $kind $value $limit]
    }
}

proc report_slacks {channel} {
    foreach {scene corner} {slow SS fast FF} {
        puts $channel [format "worst setup %s %.1f ps" $corner [worst_slack -max -corner $scene]]
        puts $channel [format "worst hold %s %.1f ps" $corner [worst_slack -min -corner $scene]]
    }
}

# limits before the ECO
# ECO_SPEF can name a SPEF of this same database, such as the one sign-off
# extracted. Its misses are repaired together with those that the flow's own
# extraction finds, since neither extraction always reads higher.
set report $results/eco.rpt
set channel [open $report w]
set violators {}
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF)
    read_spef -corner fast $::env(ECO_SPEF)

    # A SPEF of another layout leaves many drivers partly annotated and would
    # hide the very limits it is read for, so it stops the stage.
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial]} {
        error "no annotation count after reading $::env(ECO_SPEF)"
    }
    if {$partial > 0} {
        error "$::env(ECO_SPEF) leaves $partial drivers partly annotated, so it is not of this layout"
    }

    set violators [limit_violators]
    report_limits $channel "before, $::env(ECO_SPEF)" $violators
    report_slacks $channel
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set extracted [limit_violators]
report_limits $channel "before, flow extraction" $extracted
report_slacks $channel
close $channel
foreach row $extracted {
    if {[lsearch -exact -index 0 $violators [lindex $row 0]] < 0} {
        lappend violators $row
    }
}

# scripted registers
set scripted {}
set file [open $results/columns.sites]
while {[gets $file line] >= 0} {
    set inst [$block findInst [lindex [split $line "\t"] 0]]
    if {$inst ne "NULL"} {
        dict set scripted [$inst getName] [$inst getLocation]
    }
}
close $file

# nets to repair
set repairs {}
foreach row $violators {
    lassign $row name kind limit value
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "limit report names $name, which is not one pin"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        error "$name is on no net"
    }
    dict lappend repairs [$net getName] [list $kind $limit]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A resize passes when every pin on the cell's nets is clear of the slew limit
# by the margin and of the load limits.
proc resize_holds {inst target} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            lappend pins [$other getName]
        }
    }
    foreach name $pins {
        if {[get_property [get_pins $name] slew_max] > $target} {
            return 0
        }
    }
    foreach row [limit_violators] {
        if {[lindex $row 0] in $pins} {
            return 0
        }
    }
    return 1
}

proc larger_cells {master} {
    global dont_use
    if {![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> function drive fast flavour]} {
        return {}
    }
    set found {}
    foreach cell [get_lib_cells -quiet */${function}x*_$flavour] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $function]x(\[0-9\]+)f?_$flavour\$" $name -> size] || $size <= $drive} {
            continue
        }
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend found [list $name $size]
        }
    }
    return [lsort -unique -integer -index 1 [lsort -unique $found]]
}

# edits
# A combinational driver is resized first, to the smallest larger cell of
# its kind that clears the margin. Otherwise the loads beyond the driver's
# own neighbourhood get a buffer, and it is placed at the driver end of the
# long wire, because on these nets the wire's capacitance rather than its
# resistance sets the slew. Scripted registers keep their cell and site.
set slew_margin 15
set near_distance [expr {10 * [$block getDbUnitsPerMicron]}]
set eco_buffer BUFx4_ASAP7_75t_L
set fillers {}
foreach flavour {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set edited {}
set channel [open $report a]
if {[dict size $repairs] > 0} {
    remove_fillers
    global_route -start_incremental
}
dict for {name limits} $repairs {
    set net [$block findNet $name]
    set driver [net_driver $net]
    set slew_limit ""
    foreach pair $limits {
        lassign $pair kind limit
        if {$kind eq "slew" && ($slew_limit eq "" || $limit < $slew_limit)} {
            set slew_limit $limit
        }
    }
    if {$slew_limit eq ""} {
        set slew_limit [sta::max_slew_check_limit]
    }
    set target [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]

    set done 0
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {![dict exists $scripted [$inst getName]] && $cell ne ""
                && ![get_property $cell is_sequential] && ![[$inst getMaster] isBlock]} {
            foreach candidate [larger_cells $master] {
                replace_cell [get_cells [$inst getName]] [lindex $candidate 0]
                if {[resize_holds $inst $target]} {
                    puts $channel "resized [$inst getName] from $master to [lindex $candidate 0] on $name"
                    lappend edited $inst
                    set done 1
                    break
                }
            }
            if {!$done} {
                replace_cell [get_cells [$inst getName]] $master
            }
        }
        lassign [$driver getAvgXY] found x y
    } else {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found x y
    }

    if {!$done} {
        set far {}
        set near {}
        foreach load [net_loads $net] {
            lassign [$load getAvgXY] found load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $near_distance} {
                lappend far [get_pins [$load getName]]
            } else {
                lappend near [get_pins [$load getName]]
            }
        }
        if {[llength $far] == 0} {
            set far $near
        }
        set buffer [insert_buffer -buffer_cell $eco_buffer -load_pins $far \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_buffer -net_name eco_net]
        set inst [$block findInst [get_full_name $buffer]]
        puts $channel "buffered [llength $far] loads of $name with [$inst getName]"
        lappend edited $inst
    }
}
close $channel

if {[llength $edited] > 0} {
    # placement of the edited cells alone
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ni $edited} {
            dict set held [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name state} $held {
        set inst [$block findInst $name]
        lassign $state status location
        if {[$inst getLocation] ne $location} {
            error "$name moved from $location to [$inst getLocation]"
        }
        $inst setPlacementStatus $status
    }
    dict for {name location} $scripted {
        if {[[$block findInst $name] getLocation] ne $location} {
            error "scripted register $name moved"
        }
    }
    check_placement -verbose

    # wires of the touched nets
    set touched {}
    foreach inst $edited {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    set drc_report $results/eco_drc.rpt
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer \
        -output_drc $drc_report -droute_time_limit 3600 -verbose 1
    set violations 0
    set file [open $drc_report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $file

    # fill
    filler_placement $fillers
    global_connect
    check_placement -verbose
} else {
    set violations "not routed"
}

# final views
write_db $results/eco.odb
write_def $results/eco.def
write_verilog -remove_cells $fillers $results/eco.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set channel [open $report a]
set remaining [limit_violators]
report_limits $channel "after, flow extraction" $remaining
report_slacks $channel
puts $channel "router violations: $violations"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
if {[llength $remaining] > 0 || ($violations ne "not routed" && $violations > 0)} {
    error "[llength $remaining] pins over a limit at SS and $violations router violations left, see $report"
}
