source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

set corner $::env(VIEWS_CORNER)
set compare $::env(VIEWS_COMPARE)
file mkdir $compare
set step "views-compare $corner"
set corner_names {ss SS ff FF}
if {![dict exists $corner_names $corner]} {
    error "unknown corner $corner"
}
set kit_corner [dict get $corner_names $corner]

# comparison conditions
# 40 ps is a breakpoint of every transition axis in both models, so only the
# load axis is interpolated. The tolerance is about four times the largest
# difference left on values that need no interpolation at all.
set input_transition 40
set tolerance 2.0
set labels {setup setup hold hold output_max "clock to output, max" output_min "clock to output, min"}

# table breakpoints
# Besides the constraints' own point, both sides are compared at each pair of
# a transition that is a breakpoint of every table of the model and a load
# that is a breakpoint of at least half of its tables. The model generator
# gives each arc its own load axis, so only the two largest loads are in
# every table; elsewhere the model interpolates between its own points.
proc template_axes {path} {
    set axes {transition {} load {}}
    set template ""
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {[regexp {^lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} {
            set variables {}
        } elseif {$template eq ""} {
            continue
        } elseif {[regexp {^variable_([0-9])\s*:\s*(\w+)\s*;} $line -> index variable]} {
            dict set variables $index $variable
        } elseif {[regexp {^index_([0-9])\s*\(\s*"([^"]+)"\s*\)} $line -> index values]} {
            if {![dict exists $variables $index]} {
                error "template $template gives index_$index before its variable"
            }
            set variable [dict get $variables $index]
            switch $variable {
                input_net_transition - related_pin_transition - constrained_pin_transition { set kind transition }
                total_output_net_capacitance { set kind load }
                default { error "template $template has an axis of $variable" }
            }
            dict lappend axes $kind [lmap value [split $values ,] {format %.4f [string trim $value]}]
        } elseif {[string match "\}*" $line]} {
            set template ""
        }
    }
    return $axes
}

proc shared_breakpoints {lists share} {
    set held {}
    foreach list $lists {
        foreach value [lsort -unique $list] {
            dict incr held $value
        }
    }
    set shared {}
    dict for {value count} $held {
        if {$count >= $share * [llength $lists]} {
            lappend shared $value
        }
    }
    return [lsort -real $shared]
}

# libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_lef $views/csx.lef
foreach lib $slow_libs {
    set path [string map [list _SS_ _${kit_corner}_] $lib]
    if {![file exists $path]} {
        error "no $kit_corner view $path"
    }
    read_liberty $path
}
read_liberty $views/csx_$corner.lib
set axes [template_axes $views/csx_$corner.lib]
set grid_transitions [shared_breakpoints [dict get $axes transition] 1.0]
set grid_loads [shared_breakpoints [dict get $axes load] 0.5]
if {[llength [dict get $axes transition]] == 0 || [llength [dict get $axes load]] == 0} {
    error "csx_$corner.lib has no table template with a transition and a load axis"
}
if {[llength $grid_transitions] < 2 || [llength $grid_loads] < 2} {
    fail "the tables of csx_$corner.lib share fewer than two transitions ($grid_transitions) or loads ($grid_loads)"
}

# constraints for both sides
# The model was written from the functional constraints without the driving
# cell and with scan_en free. Port delays and path exceptions are left out as
# well, because a Liberty model holds neither: every data port is timed from
# delay 0 on each clock instead, and the clocks are made asynchronous so that
# every check is launched and captured by one clock.
set left_out {
    set_driving_cell set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups
}
set kept {}
set output_loads {}
foreach line [split [read_text constraints/func.sdc] \n] {
    if {[regexp {^\s*(\w+)} $line -> command] && $command in $left_out} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "constraints/func.sdc continues a $command line, which the filter does not read: $line"
        }
        continue
    }
    if {![regexp {^\s*#} $line]} {
        foreach command $left_out {
            if {[string match *$command* $line]} {
                error "constraints/func.sdc uses $command in a form the filter does not read: $line"
            }
        }
    }
    if {[regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $line -> load]} {
        lappend output_loads $load
    }
    lappend kept $line
}
if {[llength $output_loads] != 1} {
    error "constraints/func.sdc sets the output load [llength $output_loads] times, not once for all outputs"
}
set output_load [lindex $output_loads 0]
set points [list [list $input_transition $output_load]]
foreach transition $grid_transitions {
    foreach load $grid_loads {
        lappend points [list [expr {$transition + 0}] [expr {$load + 0}]]
    }
}
set compare_sdc $compare/func_compare_$corner.sdc
write_text $compare_sdc [join $kept \n]

proc apply_constraints {side} {
    global compare_sdc
    set log [captured [list read_sdc $compare_sdc]]
    foreach line [split $log \n] {
        if {[regexp {WARNING|ERROR|not found} $line]} {
            fail "$side side, reading the constraints: $line"
        }
    }
    set_propagated_clock [all_clocks]
    set groups {}
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend groups -group [get_full_name $clock]
        lappend clock_ports [get_full_name [get_property $clock sources]]
    }
    set_clock_groups -asynchronous {*}$groups
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend data_inputs $port
        }
    }
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay $data_inputs
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
}

# one operating point: the transition at every input, clocks included, and
# the load on every output
proc set_point {point} {
    lassign $point transition load
    set_input_transition $transition [all_inputs]
    set_load $load [all_outputs]
}

# Returns {port {check clock transition} value}. An input's setup is the
# period less the worst setup slack and its hold the negated worst hold
# slack, from delay 0 at the port. An output's clock to output is the worst
# arrival at the port, late and early.
proc port_timing {side} {
    set periods {}
    foreach clock [all_clocks] {
        dict set periods [get_full_name $clock] [get_property $clock period]
    }
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        foreach transition {rise fall} {
            foreach delay {max min} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -${transition}_from $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    set check [expr {$delay eq "max" ? "setup" : "hold"}]
                } else {
                    set ends [find_timing_paths -${transition}_to $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    set check [expr {$delay eq "max" ? "output_max" : "output_min"}]
                }
                foreach end $ends {
                    set launch [get_full_name [get_property $end startpoint_clock]]
                    set capture [get_full_name [get_property $end endpoint_clock]]
                    set endpoint [get_full_name [get_property $end endpoint]]
                    if {$launch ne $capture} {
                        fail "$side side: $name $check path from $launch to $capture"
                        continue
                    }
                    if {$direction eq "input" && [get_property [get_property $end endpoint] is_port]} {
                        fail "$side side: $name reaches the port $endpoint, which is not compared"
                        continue
                    }
                    set slack [get_property $end slack]
                    switch $check {
                        setup { set value [expr {[dict get $periods $launch] - $slack}] }
                        hold { set value [expr {-$slack}] }
                        default { set value [get_property [lindex [get_property $end points] end] arrival] }
                    }
                    set key [list $check $launch $transition]
                    if {[dict exists $found $name $key]} {
                        fail "$side side: $name has two $check paths on $launch ($transition)"
                    }
                    dict set found $name $key $value
                }
            }
        }
    }
    return $found
}

# model side
# The one-instance top follows the LEF's pins, buses whole.
set master [[ord::get_db] findMaster csx]
if {$master eq "NULL"} {
    fail "csx.lef defines no macro csx"
    finish_step $step
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_pins [$mterm getName] [$mterm getIoType]
    }
}
set declarations {}
set connections {}
dict for {name width} [bus_widths [dict keys $lef_pins]] {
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
set wrapper $compare/csx_top.v
write_text $wrapper "module csx_top (\n[join $declarations ,\n]\n);\n    csx u_csx (\n[join $connections ,\n]\n    );\nendmodule\n"
read_verilog $wrapper
link_design csx_top
apply_constraints model
set model {}
foreach point $points {
    set_point $point
    dict set model $point [port_timing model]
}
set model_ports [lmap port [get_ports *] {get_full_name $port}]

# flat side
# The routed netlist is linked after the top, because a Verilog module csx
# read first would take the place of the model cell.
read_verilog $views/csx.v
link_design csx
read_spef $views/csx_$corner.spef
set annotation [captured report_parasitic_annotation]
if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial] || $partial > 0} {
    fail "csx_$corner.spef leaves drivers partly annotated"
}
apply_constraints flat
set flat {}
foreach point $points {
    set_point $point
    dict set flat $point [port_timing flat]
}
set flat_ports [lmap port [get_ports *] {get_full_name $port}]

# ports on one side only
foreach name $model_ports {
    if {$name ni $flat_ports} {
        fail "port $name is on the model side only"
    }
}
foreach name $flat_ports {
    if {$name ni $model_ports} {
        fail "port $name is on the flat side only"
    }
}

# Ports without a check on either side at any point must be explained by
# the netlist: an input that nothing reads, or an output that no register or
# port drives.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set untimed {}
foreach name $flat_ports {
    set timed 0
    foreach point $points {
        if {[dict exists $model $point $name] || [dict exists $flat $point $name]} {
            set timed 1
        }
    }
    if {$timed} {
        continue
    }
    set port [get_ports $name]
    if {$name in $clock_ports} {
        dict lappend untimed clock $name
    } elseif {[get_property $port direction] eq "input"} {
        set reached 0
        foreach pin [get_fanout -from $port -endpoints_only] {
            if {[get_full_name $pin] ne $name} {
                incr reached
            }
        }
        if {$reached == 0} {
            dict lappend untimed unread $name
        } else {
            fail "input $name reaches $reached endpoints but has no check on either side"
        }
    } else {
        set sources 0
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[get_full_name $pin] eq $name} {
                continue
            }
            if {[get_property $pin is_port] || [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_sequential]} {
                incr sources
            }
        }
        if {$sources == 0} {
            dict lappend untimed constant $name
        } else {
            fail "output $name starts at $sources registers or ports but has no check on either side"
        }
    }
}

# checks on one side only, and a partner for every check, at every point
proc point_label {point} {
    lassign $point transition load
    return "[format %g $transition] ps, [format %g $load] fF"
}
set pairs {setup hold hold setup output_max output_min output_min output_max}
foreach point $points {
    foreach {side this other} [list model [dict get $model $point] $flat flat [dict get $flat $point] $model] {
        set other [dict get $other $point]
        dict for {name checks} $this {
            dict for {key value} $checks {
                lassign $key check clock transition
                if {![dict exists $other $name $key]} {
                    fail "[dict get $labels $check] of $name on $clock ($transition) is on the $side side only at [point_label $point]"
                }
                foreach partner [list [list [dict get $pairs $check] $clock $transition] \
                        [list $check $clock [expr {$transition eq "rise" ? "fall" : "rise"}]]] {
                    if {![dict exists $checks $partner]} {
                        fail "$side side: $name has [dict get $labels $check] on $clock ($transition)\
                            but no [dict get $labels [lindex $partner 0]] ([lindex $partner 2]) at [point_label $point]"
                    }
                }
            }
        }
    }
}

# differences by port group
proc port_group {name} {
    if {[regexp {^(curve|rec|frame|cfg|scan|rst|clk)_} $name -> prefix]} {
        return ${prefix}_*
    }
    return other
}
set columns {setup hold output_max output_min}
set group_ports {}
foreach name $flat_ports {
    dict lappend group_ports [port_group $name] $name
}
# The table by group is of the constraints' own point, the lines below it of
# every point.
set point0 [lindex $points 0]
set worst {}
set point_worst {}
set point_count {}
set rows {}
set compared 0
foreach point $points {
    lassign $point point_transition point_load
    set flat_point [dict get $flat $point]
    dict for {name checks} [dict get $model $point] {
        dict for {key value} $checks {
            if {![dict exists $flat_point $name $key]} {
                continue
            }
            lassign $key check clock transition
            set reference [dict get $flat_point $name $key]
            set difference [expr {$value - $reference}]
            incr compared
            lappend rows [format "%g,%g,%s,%s,%s,%s,%s,%.3f,%.3f,%.3f" $point_transition $point_load $name \
                [port_group $name] $check $clock $transition $value $reference $difference]
            if {abs($difference) > $tolerance} {
                fail [format "%s %s on %s (%s) at %s: model %.2f ps, flat %.2f ps, difference %+.2f ps" \
                    $name [dict get $labels $check] $clock $transition [point_label $point] $value $reference $difference]
            }
            if {$point eq $point0} {
                set cell [list [port_group $name] $check]
                if {![dict exists $worst $cell] || abs($difference) > abs([lindex [dict get $worst $cell] 0])} {
                    dict set worst $cell [list $difference "$name $clock $transition"]
                }
            }
            set cell [list $point $check]
            if {![dict exists $point_worst $cell] || abs($difference) > abs([lindex [dict get $point_worst $cell] 0])} {
                dict set point_worst $cell [list $difference $name]
            }
            dict incr point_count $point
        }
    }
}
write_text $compare/ports_$corner.csv "input_transition_ps,output_load_ff,port,group,check,clock,transition,model_ps,flat_ps,difference_ps\n[join [lsort $rows] \n]\n"

set timed_ports [lsort -unique [concat [dict keys [dict get $model $point0]] [dict keys [dict get $flat $point0]]]]
set report {}
lappend report "model csx_$corner.lib against csx.v with csx_$corner.spef, $kit_corner"
lappend report "conditions on both sides: clocks, uncertainty and derates of constraints/func.sdc, delay 0 at every data port,"
lappend report "  tolerance $tolerance ps, at [llength $points] points: the constraints' own (input transition $input_transition ps at every input,"
lappend report "  output load $output_load fF), and each pair of the transitions [join [lmap v $grid_transitions {format %g $v}] {, }] ps (breakpoints of"
lappend report "  every table) and the loads [join [lmap v $grid_loads {format %g $v}] {, }] fF (breakpoints of at least half)"
lappend report "compared: $compared values of [llength $timed_ports] timed ports"
dict for {kind names} $untimed {
    lappend report "no check on either side, $kind: [llength $names] ([join [lsort -dictionary $names] {, }])"
}
lappend report ""
lappend report "worst difference at the constraints' point, model minus flat (ps):"
set header [format "%-8s %5s" group ports]
foreach column $columns {
    append header [format "  %-40s" [dict get $labels $column]]
}
lappend report $header
foreach group [lsort [dict keys $group_ports]] {
    set line [format "%-8s %5d" $group [llength [dict get $group_ports $group]]]
    foreach column $columns {
        if {[dict exists $worst [list $group $column]]} {
            lassign [dict get $worst [list $group $column]] difference where
            append line [format "  %+7.2f %-32s" $difference $where]
        } else {
            append line [format "  %-40s" "-"]
        }
    }
    lappend report $line
}
lappend report ""
lappend report "worst difference at each point, model minus flat (ps):"
set header [format "%-18s %6s" point values]
foreach column $columns {
    append header [format "  %-30s" [dict get $labels $column]]
}
lappend report $header
foreach point $points {
    set line [format "%-18s %6d" [point_label $point] [expr {[dict exists $point_count $point] ? [dict get $point_count $point] : 0}]]
    foreach column $columns {
        if {[dict exists $point_worst [list $point $column]]} {
            lassign [dict get $point_worst [list $point $column]] difference where
            append line [format "  %+7.2f %-22s" $difference $where]
        } else {
            append line [format "  %-30s" "-"]
        }
    }
    lappend report $line
}
lappend report ""
set report [lmap line $report {string trimright $line}]
foreach line $report {
    puts $line
}
if {[llength $failures] > 0} {
    set verdict "$step: FAIL ([llength $failures])"
} else {
    set verdict "$step: PASS ($compared values within $tolerance ps)"
}
set failed [lmap message $failures {string cat "FAIL " $message}]
write_text $compare/compare_$corner.rpt [join [concat $report $failed [list $verdict]] \n]\n
puts $verdict
exit [expr {[llength $failures] > 0}]
