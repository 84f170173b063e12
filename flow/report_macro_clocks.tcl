source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

set corner $::env(VIEWS_CORNER)
set result $::env(MACRO_CLOCK_RESULT)
set corner_names {ss SS ff FF}
if {![dict exists $corner_names $corner]} {
    error "unknown corner $corner"
}
set kit_corner [dict get $corner_names $corner]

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

set ::clock_tree_built 1
set sdc_log [captured [list read_sdc $sdc_func]]
if {[regexp {not found} $sdc_log]} {
    error "the constraints name objects that the design does not have"
}
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

# clock pins of every macro, with the worst setup and hold over its other inputs
set lines [list [list database $views_db corner $corner]]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    incr macros
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            set rise [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $rise]} {
                error "[get_full_name $pin] has no clock arrival"
            }
            lappend lines [list clock [get_full_name $pin] [format %.1f $rise] [format %.1f $slew]]
            continue
        }
        foreach {kind limit} {max setup min hold} {
            set slack [get_property $pin slack_$kind]
            if {[string is double -strict $slack]} {
                set $limit [expr {min([set $limit], $slack)}]
            }
        }
    }
    lappend lines [list pins [get_full_name $cell] [format %.1f $setup] [format %.1f $hold]]
}
if {$macros == 0} {
    error "no macros in $views_db"
}
write_text $result "[join $lines \n]\n"
puts [join $lines \n]
