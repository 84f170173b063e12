source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

set corner $::env(VIEWS_CORNER)
set corner_names {ss SS ff FF}
if {![dict exists $corner_names $corner]} {
    error "unknown corner $corner"
}
set kit_corner [dict get $corner_names $corner]

# this corner's cells, and the memories' typical views
set libs {}
foreach lib $slow_libs {
    set path [string map [list _SS_ _${kit_corner}_] $lib]
    if {![file exists $path]} {
        error "no $kit_corner view $path"
    }
    lappend libs $path
}
foreach lib $libs {
    read_liberty $lib
}
read_db $views_db
read_spef $views/csx_$corner.spef
set annotation [captured report_parasitic_annotation]
if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial] || $partial > 0} {
    fail "csx_$corner.spef leaves drivers partly annotated"
}

# functional constraints without set_driving_cell
# write_timing_model would count the input ports' driving cell into every
# arc. scan_en is left free, as in the layout flow, so that the scan ports
# keep their arcs.
set model_sdc $views_work/func_model_$corner.sdc
set kept {}
set dropped 0
foreach line [split [read_text constraints/func.sdc] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    if {[string match *set_driving_cell* $line]} {
        error "constraints/func.sdc sets a driving cell in a form the filter does not read: $line"
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "constraints/func.sdc has no set_driving_cell to leave out"
}
write_text $model_sdc [join $kept \n]
set ::clock_tree_built 1
set sdc_log [captured [list read_sdc $model_sdc]]
if {[regexp {not found} $sdc_log]} {
    error "the constraints name objects that the design does not have"
}
set_propagated_clock [all_clocks]

# port paths
# Each input is followed to the registers it reaches, and each output back
# to where its paths start. A memory macro among them puts the memory's own
# arcs into the model.
set memory_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend memory_masters [$master getName]
        }
    }
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_class {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        dict set port_class $name clock
        continue
    }
    set kind unread
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {[get_full_name $pin] eq $name} {
            continue
        }
        if {[get_property $pin is_port]} {
            set kind feedthrough
        } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $memory_masters} {
            set kind memory
            break
        } elseif {$kind eq "unread"} {
            set kind registered
        }
    }
    dict set port_class $name $kind
}
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set kinds {}
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_full_name $pin] eq $name} {
            continue
        }
        if {[get_property $pin is_port]} {
            dict set kinds feedthrough 1
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in $memory_masters} {
            dict set kinds memory 1
        } elseif {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            dict set kinds registered 1
        }
    }
    foreach kind {memory feedthrough registered} {
        if {[dict exists $kinds $kind]} {
            dict set port_class $name $kind
            break
        }
    }
    if {![dict exists $port_class $name]} {
        dict set port_class $name constant
    }
}
set classes {}
dict for {name class} $port_class {
    dict lappend classes $class $name
}
set through_memory [expr {[dict exists $classes memory] ? [dict get $classes memory] : {}}]
set through_ports [expr {[dict exists $classes feedthrough] ? [dict get $classes feedthrough] : {}}]

# model
set raw $views_work/csx_$corner.model.lib
write_timing_model -library_name csx_$corner -cell_name csx $raw
set kit [lindex $libs 0]
set kit_text [liberty_head $kit]
foreach {attribute pattern} {voltage {nom_voltage\s*:\s*([0-9.]+)} temperature {nom_temperature\s*:\s*(-?[0-9.]+)}} {
    if {![regexp $pattern $kit_text -> value]} {
        error "$kit gives no $attribute"
    }
    set kit_$attribute $value
}
if {[llength $through_memory] == 0} {
    set memory_note " * No arc passes through a memory macro: every port with an arc is\n * registered in flops. The memories' typical-only views enter only as\n * the load of their clock pins on the clock tree."
} else {
    set memory_note " * [llength $through_memory] ports have arcs through a memory macro, whose Liberty is\n * typical only: those arcs are estimates ([join [lsort -dictionary $through_memory] {, }])."
}
set header [join [list \
    "/*" \
    " * csx timing model at $kit_corner ([format %g $kit_voltage] V, [format %g $kit_temperature] C), from the routed database" \
    " * $views_db (sha256 [file_sha $views_db])" \
    " * with the parasitics of csx_$corner.spef and the functional constraints less" \
    " * set_driving_cell. Setup and hold carry the constraints' derates and the" \
    " * clock-to-output arcs do not, so a top's own cell derate on this instance" \
    " * covers them. scan_en is left free, so the scan ports keep their arcs." \
    $memory_note \
    " */"] \n]
# The model counts the placed cells' area, and a parent places the outline.
set die [[ord::get_db_block] getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
set model_text [read_text $raw]
if {[regsub {(\n\s*area\s*:\s*)[0-9.]+;} $model_text [format {\1%.3f;} $die_area] model_text] != 1} {
    error "the model of $corner has no single cell area"
}
write_text $views/csx_$corner.lib "$header\n$model_text"

# units and corner
set model [liberty_arcs $views/csx_$corner.lib]
set units [dict get $model units]
foreach {attribute pattern} {time_unit {time_unit\s*:\s*"([^"]+)"} capacitive_load_unit {capacitive_load_unit\s*\(([^)]+)\)}} {
    if {![regexp $pattern $kit_text -> kit_value]} {
        error "$kit gives no $attribute"
    }
    if {![dict exists $units $attribute] || [string tolower [string map {" " ""} [dict get $units $attribute]]] ne [string tolower [string map {" " ""} $kit_value]]} {
        fail "$attribute of the model is [expr {[dict exists $units $attribute] ? [dict get $units $attribute] : {missing}}], the kit's $kit_value"
    }
}
foreach {attribute expected} [list nom_voltage $kit_voltage nom_temperature $kit_temperature] {
    if {![dict exists $units $attribute] || abs([dict get $units $attribute] - $expected) > 1e-6} {
        fail "$attribute of the model differs from the kit's $expected"
    }
}

# arcs by port
set pins [dict get $model pins]
set counts {}
set clocks_seen {}
dict for {name class} $port_class {
    if {![dict exists $pins $name]} {
        fail "port $name has no pin in the model"
        continue
    }
    set types {}
    foreach group [dict get $pins $name] {
        lassign $group related type
        dict lappend types $type $related
        dict set clocks_seen $type $related 1
    }
    switch $class {
        registered - memory - feedthrough {
            set direction [get_property [get_ports $name] direction]
            set needed [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
            if {$class eq "feedthrough"} {
                set needed combinational
            }
            foreach type $needed {
                if {![dict exists $types $type]} {
                    fail "$direction $name ($class) has no $type arc"
                }
            }
        }
        unread - constant {
            if {[dict size $types] > 0} {
                fail "$name is $class but has arcs [dict keys $types]"
            }
        }
    }
    dict incr counts $class
}
foreach type {setup_rising hold_rising rising_edge} {
    foreach clock $clock_ports {
        if {![dict exists $clocks_seen $type $clock]} {
            fail "no $type arc is related to $clock"
        }
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $port_class $name] && [get_ports -quiet $name] eq ""} {
        fail "model pin $name is no port"
    }
}

puts "model csx_$corner.lib: $kit_corner, [dict get $units time_unit], [dict get $units capacitive_load_unit]"
dict for {class count} $counts {
    puts [format "  %-12s %4d ports" $class $count]
}
dict for {type related} $clocks_seen {
    puts [format "  %-20s related to %s" $type [lsort [dict keys $related]]]
}
puts "  arcs through a memory: [llength $through_memory], combinational arcs: [llength $through_ports]"
finish_step "views lib $corner"
