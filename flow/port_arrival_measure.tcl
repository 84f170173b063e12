source [file dirname [info script]]/settings.tcl

set database $::env(ARRIVAL_DB)
set report $::env(ARRIVAL_REPORT)

# both corners, as the tree stage loads them
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $database
read_sdc $sdc_func
source $platform/setRC.tcl

# clock wires on M5 and placement estimates, as the tree stage times them
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port registers' clock pins, found as the tree stage finds them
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

# mean late rising arrival of each interface
# With both corners loaded the late arrival is the slow corner's, which is
# what the tree stage compares with its targets.
set lines [list [list database $database]]
set targets {}
dict for {name ports} $port_interfaces {
    set pins [port_clock_pins {*}$ports]
    if {[llength $pins] == 0} {
        error "no port registers of $name"
    }
    set total 0.0
    foreach pin $pins {
        set rise [get_property $pin arrival_max_rise]
        if {![string is double -strict $rise]} {
            error "[get_full_name $pin] has no clock arrival"
        }
        set total [expr {$total + $rise}]
    }
    set mean [expr {$total / [llength $pins]}]
    lappend lines [list interface $name [llength $pins] [format %.3f $mean]]
    lappend targets $name [format %.1f $mean]
}
lappend lines "set port_arrival_target {$targets}"
puts [join $lines \n]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
