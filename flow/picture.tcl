set platform $::env(FLOW_HOME)/platforms/asap7
set results [file normalize $::env(PNR_RESULTS)]
set stage $::env(PNR_PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $results/$stage.def

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# registers and macros by hierarchy path
set unit_patterns {
    front    {^u_(curve_in|convert|issue|slot_alloc|frame_buf|dispatch)\.}
    lane     {^g_lane\\?\[\d+\\?\]\.u_lane\.}
    emitter  {^g_lane\\?\[\d+\\?\]\.u_emit\.}
    rob      {^u_rob\.}
    port     {^(u_regs|u_rst_core_sync|u_rst_cfg_sync)\.|^rst_(core|core_stage|cfg)\$}
}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {name_unit pattern} $unit_patterns {
        if {[regexp $pattern $name]} {
            set unit($inst) $name_unit
            lappend queue $inst
            break
        }
    }
}
set named [llength $queue]

# signal net drivers
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver($net) [$iterm getInst]
            break
        }
    }
}

# Synthesis keeps the hierarchy path only in register and macro names, so
# every other cell takes the unit of the nearest register or macro it drives.
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![info exists driver([$iterm getNet])]} {
            continue
        }
        set source $driver([$iterm getNet])
        if {![info exists unit($source)]} {
            set unit($source) $unit($inst)
            lappend queue $source
        }
    }
}
set reached [expr {[llength $queue] - $named}]

# logic that drives only ports takes the unit of its inputs
set waiting {}
foreach inst [$block getInsts] {
    if {![info exists unit($inst)] && [regexp {^(_\d+_|remap\d+)$} [$inst getName]]} {
        lappend waiting $inst
    }
}
set changed 1
while {$changed} {
    set changed 0
    set still_waiting {}
    foreach inst $waiting {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [info exists driver([$iterm getNet])]
                && [info exists unit($driver([$iterm getNet]))]} {
                set unit($inst) $unit($driver([$iterm getNet]))
                set changed 1
                break
            }
        }
        if {![info exists unit($inst)]} {
            lappend still_waiting $inst
        }
    }
    set waiting $still_waiting
}
puts "units: $named registers and macros by name, $reached cells by fan-out,\
    [llength $waiting] logic cells without a unit"

# Repair and port buffers are named by the step that added them, so they stay
# grey even where the search above gave them a unit.
set groups {front 0 lane 1 emitter 2 rob 3 port 4}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name]} {
        gui::highlight_inst $name 7
    } elseif {[info exists unit($inst)]
              && ![regexp {^(rebuffer|hold|input|output|load_slew|scan_out_buffer_)\d} $name]} {
        gui::highlight_inst $name [dict get $groups $unit($inst)]
    }
}

# whole die, cells only
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[(\d+)\\?\].*g_macro\\?\[(\d+)\\?\]} $name match lane number]} {
        gui::add_label $x $y "segment store $number" center white 14
        set store($lane,$number) $box
    } elseif {[regexp {g_bank\\?\[(\d+)\\?\]\.u_rf\.u_macro_(\w+)} $name match number half]} {
        gui::add_label $x $y "ROB $number $half" center white 10
    }
}

set die [$block getDieArea]
set left [expr {[$die xMin] / $micron}]
set right [expr {[$die xMax] / $micron}]
set bottom [expr {[$die yMin] / $micron}]
set top [expr {[$die yMax] / $micron}]

# legend and scale bar below the die
set column_width [expr {($right - $left) / 4.0}]
set entry 0
foreach {text color} {
    "front end" green lane yellow emitter cyan "reorder buffer" magenta
    "register port" red "clock tree" "#4060ff" "repair buffers" gray
} {
    set x [expr {$left + 2 + ($entry % 4) * $column_width}]
    set y [expr {$bottom - 5 - 8 * ($entry / 4)}]
    gui::add_label $x $y $text "left center" $color 14
    incr entry
}
set x [expr {round($right) - 26}]
set y [expr {round($bottom) - 17}]
gui::add_ruler $x $y [expr {$x + 20}] $y ""
gui::add_label [expr {$x + 21}] $y "um" "left center" white 14

save_image -area [list [expr {$left - 2}] [expr {$bottom - 24}] [expr {$right + 2}] $top] \
    -width 1000 $results/$stage.png

# lane band, with the wires of the store macros on M4
gui::clear_labels
gui::clear_rulers
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M4" color "#a0a0a0"
gui::set_display_controls "Misc/Instances/Blockages" visible false

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            gui::focus_net [$iterm getNet]
        }
    }
}

set band_left [expr {round([$store(0,0) xMax] / $micron) - 8}]
set band_right [expr {round([$store(0,1) xMin] / $micron) + 8}]
set band_bottom [expr {round([$store(0,0) yMin] / $micron) - 10}]
gui::add_label [expr {$band_left + 1}] [expr {[$store(0,0) yMax] / $micron - 2}] "store 0" "left center" white 14
gui::add_label [expr {$band_right - 1}] [expr {[$store(0,1) yMax] / $micron - 2}] "store 1" "right center" white 14

# bits 0 and 29 of value 0 mark the first and last slice
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[0\\?\]\.u_lane\.cur_points\\?\[(0|29)\\?\]} [$inst getName] match bit]} {
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $micron}]
        gui::add_label [expr {$band_left + 1}] $y "bit $bit" "left center" white 14
    }
}

set x [expr {$band_right - 14}]
set y [expr {$top + 0.5}]
gui::add_ruler $x $y [expr {$x + 10}] $y ""
gui::add_label [expr {$x + 10.5}] $y "um" "left center" white 14

save_image -area [list $band_left $band_bottom $band_right [expr {$top + 2}]] -width 1000 $results/${stage}_lane.png
