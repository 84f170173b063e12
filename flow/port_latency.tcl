source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

set corner $::env(VIEWS_CORNER)
set result $::env(LATENCY_RESULT)
set corner_names {ss SS ff FF}
if {![dict exists $corner_names $corner]} {
    error "unknown corner $corner"
}
set kit_corner [dict get $corner_names $corner]

# interfaces: clock, inputs, outputs
set interfaces {
    curve {clk_core {curve_valid curve_points* curve_id* curve_strand_start curve_mode} {curve_ready}}
    records {clk_core {rec_ready} {rec_valid* rec_data*}}
    frame {clk_core {frame_ready} {frame_valid frame_data*}}
    register_port {clk_cfg {cfg_req cfg_write cfg_addr* cfg_wdata*} {cfg_ack cfg_rdata*}}
}

# this corner's cells, and the memories' typical views
foreach lib $slow_libs {
    set path [string map [list _SS_ _${kit_corner}_] $lib]
    if {![file exists $path]} {
        error "no $kit_corner view $path"
    }
    read_liberty $path
}
read_db $views_db
read_spef $views/csx_$corner.spef
set annotation [captured report_parasitic_annotation]
if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial] || $partial > 0} {
    error "csx_$corner.spef leaves drivers partly annotated"
}

# constraints of the layout, with its clock tree built
set ::clock_tree_built 1
set sdc_log [captured [list read_sdc $sdc_func]]
if {[regexp {not found} $sdc_log]} {
    error "the constraints name objects that the design does not have"
}
set_propagated_clock [all_clocks]

proc is_register {cell} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
        error "no Liberty view of [get_full_name $cell]"
    }
    expr {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]
        && ![get_property $lib_cell is_macro] && ![get_property $lib_cell is_memory]}
}

proc interface_ports {patterns direction} {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {[llength $matched] == 0} {
            error "no port matches $pattern"
        }
        foreach port $matched {
            if {[get_property $port direction] ne $direction} {
                error "[get_full_name $port] is not an $direction"
            }
            lappend ports $port
        }
    }
    return $ports
}

# port registers and their clock arrival
# The design's flops capture on the rising edge of CK, so the arrival is that
# of the rising clock edge. A clock pin whose rising arrival comes later than
# its falling one sees an inverted clock and stops the session.
set lines [list [list database $views_db]]
dict for {name interface} $interfaces {
    lassign $interface clock inputs outputs
    set clock_pins {}
    foreach pin [get_fanout -from [interface_ports $inputs input] -endpoints_only] {
        if {[get_property $pin is_port] || ![is_register [get_cells -of_objects $pin]]} {
            continue
        }
        foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $cell_pin is_register_clock]} {
                dict set clock_pins [get_full_name $cell_pin] $cell_pin
            }
        }
    }
    foreach pin [get_fanin -to [interface_ports $outputs output] -startpoints_only] {
        if {[get_property $pin is_port] || ![get_property $pin is_register_clock]
            || ![is_register [get_cells -of_objects $pin]]} {
            continue
        }
        dict set clock_pins [get_full_name $pin] $pin
    }

    set count 0
    set total 0.0
    set other 0
    dict for {pin_name pin} $clock_pins {
        set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
        if {$pin_clocks ne [list $clock]} {
            incr other
            lappend lines [list other $name $pin_name $pin_clocks]
            continue
        }
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            error "$pin_name has no clock arrival"
        }
        if {$rise > $fall} {
            error "$pin_name sees an inverted $clock"
        }
        incr count
        set total [expr {$total + $rise}]
        lappend lines [list register $name $pin_name [format %.3f $rise]]
    }
    set mean [expr {$count > 0 ? [format %.3f [expr {$total / $count}]] : "none"}]
    lappend lines [list interface $name $clock $count $mean $other]
    puts [format "%-14s %-8s %5d registers, mean arrival %s ps, %d on another clock" $name $clock $count $mean $other]
}
write_text $result "[join $lines \n]\n"
