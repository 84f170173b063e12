source [file dirname [info script]]/settings.tcl
open_stage $results/6_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# free row segments
# Taps and end caps are already placed, so their intervals are kept by row
# height and a register is never scripted onto them.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Returns the orientation of the row segment that holds the cell at x, y,
# or an empty string where no segment holds it or a tap is in the way.
proc site_orient {x y width} {
    global segments taken
    if {![dict exists $segments $y]} {
        return ""
    }
    set x_end [expr {$x + $width}]
    set orient ""
    foreach segment [dict get $segments $y] {
        lassign $segment lx ux row_orient
        if {$x >= $lx && $x_end <= $ux} {
            set orient $row_orient
        }
    }
    if {$orient ne "" && [dict exists $taken $y]} {
        foreach interval [dict get $taken $y] {
            lassign $interval lx ux
            if {$x < $ux && $x_end > $lx} {
                return ""
            }
        }
    }
    return $orient
}

# registers by query
# An instance name such as g_lane[0].u_lane.cur_points[17]$_DFFE_PP_ gives
# the lane, the unit, the register and its indices.
proc split_register {leaf} {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)((?:\[[0-9]+\])*)$} $leaf -> register indices]} {
        return {}
    }
    set numbers [regexp -all -inline {[0-9]+} $indices]
    return [list $register $numbers]
}

set widths {}
set found {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    if {![regexp {^(.*)\.([^.]+)$} $name -> prefix leaf]} {
        continue
    }
    if {![regexp {lane[^0-9]*([0-9]+)} $prefix -> lane]} {
        continue
    }
    lassign [split_register $leaf] register numbers
    if {$register eq ""} {
        continue
    }
    set unit ""
    if {[string match *u_lane $prefix] && $register in $lane_registers} {
        set unit lane
    } elseif {[string match *u_emit $prefix]} {
        foreach stage $emit_registers {
            if {[string match $stage* $register]} {
                set unit emit
            }
        }
    }
    if {$unit eq ""} {
        continue
    }
    set key [list $lane $unit $register]
    set top [expr {[llength $numbers] > 0 ? [lindex $numbers end] : 0}]
    if {![dict exists $widths $key] || [dict get $widths $key] < $top + 1} {
        dict set widths $key [expr {$top + 1}]
    }
    dict lappend found $key [list $inst $numbers]
}

# Coordinate bit and value of one register bit. A lane register is read as
# values of the coordinate width side by side, an emitter register by the
# field widths of the settings.
proc bit_and_value {register numbers width unit} {
    global coordinate_bits emit_fields
    if {[llength $numbers] == 0} {
        return {0 0}
    }
    if {[llength $numbers] >= 2} {
        return [list [lindex $numbers end] [lindex $numbers end-1]]
    }
    set index [lindex $numbers 0]
    set field $width
    if {$unit eq "lane"} {
        set field $coordinate_bits
    } else {
        foreach {pattern bits} $emit_fields {
            if {[string match $pattern $register] && $width % $bits == 0} {
                set field $bits
                break
            }
        }
    }
    return [list [expr {$index % $field}] [expr {$index / $field}]]
}

# Places one block of bit slices. Slice b starts at start_y and grows in the
# direction given (1 north, -1 south). Inside a slice the registers fill the
# columns between x0 and x1 in the order of the list, and each run of group
# registers (the registers of one value) stays in one column.
proc place_slices {slices x0 x1 start_y direction limit_y group} {
    global dbu row_height column_site_pitch column_spare_rows site_width sites taken core_lx core_ly
    set width [expr {$x1 - $x0}]
    set per_row [expr {int(floor($width / $column_site_pitch))}]
    set row_dbu [expr {round($row_height * $dbu)}]
    set site_dbu [expr {round($site_width * $dbu)}]
    set origin_x [expr {round($core_lx * $dbu)}]
    set origin_y [expr {round($core_ly * $dbu)}]
    set offset [expr {round($start_y * $dbu) - $origin_y}]
    if {$direction > 0} {
        set y [expr {$origin_y + (($offset + $row_dbu - 1) / $row_dbu) * $row_dbu}]
    } else {
        set y [expr {$origin_y + ($offset / $row_dbu - 1) * $row_dbu}]
    }

    # Where the slices would run past the band's edge, the spare rows go
    # first, and then the block starts nearer the die's centre.
    set spare $column_spare_rows
    set needed 0
    foreach slice [dict keys $slices] {
        set groups [expr {int(ceil([llength [dict get $slices $slice]] / double($group)))}]
        incr needed [expr {$group * int(ceil($groups / double($per_row)))}]
    }
    set room [expr {int(abs($limit_y * $dbu - ($direction > 0 ? $y : $y + $row_dbu)) / $row_dbu)}]
    if {$needed + $spare * [dict size $slices] > $room} {
        set spare 0
    }
    if {$needed > $room} {
        set y [expr {$y - $direction * ($needed - $room) * $row_dbu}]
    }
    foreach slice [lsort -integer [dict keys $slices]] {
        set members [dict get $slices $slice]
        set groups [expr {int(ceil([llength $members] / double($group)))}]
        set group_rows [expr {int(ceil($groups / double($per_row)))}]
        set slice_rows [expr {$group * $group_rows}]
        set columns [expr {int(ceil($groups / double($group_rows)))}]
        set pitch [expr {floor($width / $columns / $site_width) * $site_width}]
        set index 0
        foreach member $members {
            set inst [lindex $member 0]
            set value_group [expr {$index / $group}]
            set column [expr {$value_group / $group_rows}]
            set row [expr {($value_group % $group_rows) * $group + $index % $group}]
            set cell_y [expr {$y + $direction * $row * $row_dbu}]
            set cell_width [[$inst getMaster] getWidth]
            set cell_x [expr {round(($x0 + $column * $pitch) * $dbu)}]
            set cell_x [expr {$origin_x + (($cell_x - $origin_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
            set orient [site_orient $cell_x $cell_y $cell_width]
            set tries 0
            while {$orient eq "" && $tries < 40} {
                incr cell_x $site_dbu
                set orient [site_orient $cell_x $cell_y $cell_width]
                incr tries
            }
            if {$orient eq ""} {
                error "no free site for [$inst getName] near ([expr {$cell_x / double($dbu)}], [expr {$cell_y / double($dbu)}])"
            }
            if {$direction > 0 && $cell_y + $row_dbu > $limit_y * $dbu || $direction < 0 && $cell_y < $limit_y * $dbu} {
                error "register slices of [$inst getName] run past the band"
            }
            $inst setOrient $orient
            $inst setLocation $cell_x $cell_y
            dict lappend taken $cell_y [list $cell_x [expr {$cell_x + $cell_width}]]
            $inst setPlacementStatus FIRM
            lappend sites [list [$inst getName] [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
            incr index
        }
        set y [expr {$y + $direction * ($slice_rows + $spare) * $row_dbu}]
    }
    return [expr {$y / double($dbu)}]
}

# lane geometry from the placed store macros
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set center_y [expr {($core_ly + $core_uy) / 2.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $store_master} {
        continue
    }
    regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane
    set box [$inst getBBox]
    dict lappend store_boxes $lane [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set sites {}
foreach lane [lsort -integer [dict keys $store_boxes]] {
    lassign [lsort -real -index 0 [dict get $store_boxes $lane]] west east
    set gap_x0 [expr {[lindex $west 2] + $macro_halo}]
    set gap_x1 [expr {[lindex $east 0] - $macro_halo}]
    set north [expr {[lindex $west 1] > $center_y}]
    # Macro pins of coordinate bit 0 sit at the macro's edge nearest the die's
    # centre line in both bands, so slices grow away from it.
    if {$north} {
        set start_y [lindex $west 1]
        set direction 1
        set limit_y $core_uy
        set emit_y [expr {$start_y - $macro_halo}]
    } else {
        set start_y [lindex $west 3]
        set direction -1
        set limit_y $core_ly
        set emit_y [expr {$start_y + $macro_halo}]
    }

    # lane registers, one slice per coordinate bit
    set slices {}
    foreach register $lane_registers {
        set key [list $lane lane $register]
        if {![dict exists $found $key]} {
            error "lane $lane has no register $register"
        }
        foreach entry [dict get $found $key] {
            lassign $entry inst numbers
            lassign [bit_and_value $register $numbers [dict get $widths $key] lane] bit value
            dict lappend slices $bit [list $inst $value [lsearch $lane_registers $register]]
        }
    }
    foreach bit [dict keys $slices] {
        dict set slices $bit [lsort -integer -index 1 [lsort -integer -index 2 [dict get $slices $bit]]]
    }
    place_slices $slices $gap_x0 $gap_x1 $start_y $direction $limit_y [llength $lane_registers]

    # emitter registers, on the die's centre side of the lane
    set slices {}
    set registers [lsort -dictionary [lmap key [dict keys $found] {
        expr {[lindex $key 0] == $lane && [lindex $key 1] eq "emit" ? [lindex $key 2] : [continue]}
    }]]
    if {[llength $registers] == 0} {
        error "emitter $lane has no stage registers"
    }
    set order 0
    foreach register $registers {
        set key [list $lane emit $register]
        foreach entry [dict get $found $key] {
            lassign $entry inst numbers
            lassign [bit_and_value $register $numbers [dict get $widths $key] emit] bit value
            dict lappend slices $bit [list $inst [expr {$order * 1000 + $value}]]
        }
        incr order
    }
    foreach bit [dict keys $slices] {
        dict set slices $bit [lsort -integer -index 1 [dict get $slices $bit]]
    }
    set emit_limit [expr {[dict size $store_boxes] == 1 ? ($north ? $core_ly : $core_uy) : $center_y}]
    place_slices $slices [lindex $west 0] [lindex $east 2] $emit_y [expr {-$direction}] $emit_limit 1
}

set file [open $results/columns.sites w]
foreach site $sites {
    puts $file [join $site "\t"]
}
close $file
puts "scripted [llength $sites] register sites"

save_stage 7_columns
