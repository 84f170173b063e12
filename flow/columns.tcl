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

# lane and emitter flops by query
# An instance name such as g_lane[0].u_lane.cur_points[17]$_DFFE_PP_ gives
# the register and its index.
proc split_register {leaf} {
    regsub {\$.*$} $leaf {} leaf
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)((?:\[[0-9]+\])*)$} $leaf -> register indices]} {
        return [list $leaf {}]
    }
    return [list $register [regexp -all -inline {[0-9]+} $indices]]
}

proc field_width {register} {
    global emit_fields
    foreach {pattern bits} $emit_fields {
        if {[string match $pattern $register]} {
            return $bits
        }
    }
    return 0
}

# Each flop becomes one entry of its unit: class, slice and sort key. A
# points register gives the coordinate bit and value, an emitter field the
# bit weight, and all else goes to the control block.
set entries {}
dict for {key insts} [unit_flops $block] {
    lassign $key lane unit
    set points [expr {$unit eq "u_lane" ? $lane_points : $emit_points}]
    foreach inst $insts {
        set name [string map {\\ {}} [$inst getName]]
        regexp $unit_pattern $name prefix
        lassign [split_register [string range $name [string length $prefix] end]] register numbers
        set width [field_width $register]
        if {$register in $points} {
            if {[llength $numbers] != 1} {
                error "$name: a points register needs exactly one bit index"
            }
            set index [lindex $numbers 0]
            set value [expr {$index / $coordinate_bits}]
            if {$value >= $coordinate_values} {
                error "$name: value $value beyond the $coordinate_values coordinate values"
            }
            set entry [list coordinate [expr {$index % $coordinate_bits}] $value [lsearch $points $register]]
        } elseif {$unit eq "u_emit" && $width > 0 && [llength $numbers] == 1} {
            set index [lindex $numbers 0]
            set entry [list field [expr {$index % $width}] $register [expr {$index / $width}]]
        } else {
            set entry [list control 0 $register [lindex [concat $numbers 0] 0]]
        }
        dict lappend entries $key [list $inst {*}$entry]
    }
}

# Places an ordered list of slices from start_y, growing north (direction 1)
# or south (-1). A slice is a list of parts, each a span x0 to x1 of slots
# with one column each, unless there are more slots than fit, where columns
# take several slots on top of each other. A slot holds group rows, and a
# member is {inst slot row}. Every part of a slice starts on the same row.
proc part_rows {part} {
    global column_site_pitch
    lassign $part x0 x1 slots group
    set per_row [expr {int(floor(($x1 - $x0) / $column_site_pitch))}]
    return [expr {$group * int(ceil($slots / double($per_row)))}]
}

proc place_slices {slices start_y direction limit_y} {
    global dbu row_height column_site_pitch column_spare_rows site_width sites taken core_lx core_ly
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

    # Where the band is too short for a spare row after every slice, the rows
    # left over are spread evenly between the slices. Where even the slices
    # run past the band's edge, the block starts nearer the die's centre.
    set needed 0
    foreach slice $slices {
        incr needed [tcl::mathfunc::max {*}[lmap part $slice {part_rows $part}]]
    }
    set room [expr {int(abs($limit_y * $dbu - ($direction > 0 ? $y : $y + $row_dbu)) / $row_dbu)}]
    set count [llength $slices]
    set spare_rows [expr {max(0, min($room - $needed, $column_spare_rows * $count))}]
    if {$needed > $room} {
        set y [expr {$y - $direction * ($needed - $room) * $row_dbu}]
    }

    set index 0
    foreach slice $slices {
        set slice_rows 0
        foreach part $slice {
            lassign $part x0 x1 slots group label members
            set rows [part_rows $part]
            set slice_rows [expr {max($slice_rows, $rows)}]
            set stack [expr {$rows / $group}]
            set columns [expr {int(ceil($slots / double($stack)))}]
            set pitch [expr {floor(($x1 - $x0) / $columns / $site_width) * $site_width}]
            foreach member $members {
                lassign $member inst slot row
                set column [expr {$slot / $stack}]
                set cell_y [expr {$y + $direction * (($slot % $stack) * $group + $row) * $row_dbu}]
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
                lappend sites [list [$inst getName] [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}] {*}$label]
            }
        }
        incr index
        set spare [expr {$index * $spare_rows / $count - ($index - 1) * $spare_rows / $count}]
        set y [expr {$y + $direction * ($slice_rows + $spare) * $row_dbu}]
    }
}

# Control flops fill a block as narrow as their count allows, centred on
# the span.
proc control_part {x0 x1 label members} {
    global column_site_pitch site_width
    set count [llength $members]
    set per_row [expr {int(floor(($x1 - $x0) / $column_site_pitch))}]
    set rows [expr {int(ceil($count / double($per_row)))}]
    set width [expr {int(ceil($count / double($rows))) * $column_site_pitch + $site_width}]
    set middle [expr {($x0 + $x1) / 2.0}]
    set slot 0
    set placed {}
    foreach member [lsort -dictionary -index 3 [lsort -integer -index 4 $members]] {
        lappend placed [list [lindex $member 0] $slot 0]
        incr slot
    }
    return [list [expr {$middle - $width / 2.0}] [expr {$middle + $width / 2.0}] $count 1 $label $placed]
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
foreach key [dict keys $entries] {
    if {![dict exists $store_boxes [lindex $key 0]]} {
        error "flops of lane [lindex $key 0] but no store macros for it"
    }
}

set sites {}
foreach lane [lsort -integer [dict keys $store_boxes]] {
    foreach unit {u_lane u_emit} {
        if {![dict exists $entries [list $lane $unit]]} {
            error "lane $lane has no flops under $unit"
        }
    }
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

    # lane: one slice per coordinate bit, then the control block
    set coordinates {}
    set control {}
    foreach entry [dict get $entries [list $lane u_lane]] {
        lassign $entry inst class bit value order
        if {$class eq "coordinate"} {
            dict lappend coordinates $bit [list $inst $value $order]
        } else {
            lappend control $entry
        }
    }
    set slices {}
    for {set bit 0} {$bit < $coordinate_bits} {incr bit} {
        if {![dict exists $coordinates $bit]} {
            error "lane $lane has no register of coordinate bit $bit"
        }
        lappend slices [list [list $gap_x0 $gap_x1 $coordinate_values [llength $lane_points] \
            [list lane$lane coordinate $bit] [dict get $coordinates $bit]]]
    }
    lappend slices [list [control_part $gap_x0 $gap_x1 [list lane$lane control -] $control]]
    place_slices $slices $start_y $direction $limit_y

    # Emitter: the control block on the lane's side, then one slice per bit
    # weight. Coordinate bits of the points stay in the lane's value positions,
    # and the fields of the same weight sit west and east of them in stage
    # order.
    set coordinates {}
    set fields {}
    set control {}
    foreach entry [dict get $entries [list $lane u_emit]] {
        lassign $entry inst class bit
        switch $class {
            coordinate {
                dict lappend coordinates $bit [list $inst [lindex $entry 3] [lindex $entry 4]]
            }
            field {
                dict lappend fields $bit $entry
            }
            default {
                lappend control $entry
            }
        }
    }
    set west_x0 [lindex $west 0]
    set east_x1 [lindex $east 2]
    set slices [list [list [control_part $gap_x0 $gap_x1 [list emit$lane control -] $control]]]
    set top [tcl::mathfunc::max {*}[dict keys $coordinates] {*}[dict keys $fields]]
    for {set bit 0} {$bit <= $top} {incr bit} {
        set slice {}
        if {[dict exists $coordinates $bit]} {
            lappend slice [list $gap_x0 $gap_x1 $coordinate_values [llength $emit_points] \
                [list emit$lane coordinate $bit] [dict get $coordinates $bit]]
        }
        if {[dict exists $fields $bit]} {
            set members [lsort -dictionary -index 3 [lsort -integer -index 4 [dict get $fields $bit]]]
            set half [expr {([llength $members] + 1) / 2}]
            foreach side [list [lrange $members 0 $half-1] [lrange $members $half end]] \
                span [list [list $west_x0 $gap_x0] [list $gap_x1 $east_x1]] {
                if {[llength $side] == 0} {
                    continue
                }
                set slot 0
                set placed {}
                foreach entry $side {
                    lappend placed [list [lindex $entry 0] $slot 0]
                    incr slot
                }
                lappend slice [list {*}$span [llength $side] 1 [list emit$lane field $bit] $placed]
            }
        }
        if {[llength $slice] > 0} {
            lappend slices $slice
        }
    }
    set emit_limit [expr {[dict size $store_boxes] == 1 ? ($north ? $core_ly : $core_uy) : $center_y}]
    place_slices $slices $emit_y [expr {-$direction}] $emit_limit
}

set file [open $results/columns.sites w]
foreach site $sites {
    puts $file [join $site "\t"]
}
close $file
puts "scripted [llength $sites] register sites"

save_stage 7_columns
