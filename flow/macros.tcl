source [file dirname [info script]]/settings.tcl
open_stage $results/2_pins.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / 1000.0}]
set core_ly [expr {[$core yMin] / 1000.0}]
set core_ux [expr {[$core xMax] / 1000.0}]
set core_uy [expr {[$core yMax] / 1000.0}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# macros by query
set stores {}
set robs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $store_master} {
        if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
            error "segment store macro [$inst getName] names no lane"
        }
        dict lappend stores $lane [$inst getName]
    } elseif {$master eq $rob_master} {
        lappend robs [$inst getName]
    }
}
if {[dict size $stores] ni {1 2} || [llength $robs] != 4} {
    error "expected one or two lanes of store macros and four reorder-buffer macros"
}

set store [[ord::get_db] findMaster $store_master]
set store_width [expr {[$store getWidth] / 1000.0}]
set store_height [expr {[$store getHeight] / 1000.0}]
set rob [[ord::get_db] findMaster $rob_master]
set rob_width [expr {[$rob getWidth] / 1000.0}]
set rob_height [expr {[$rob getHeight] / 1000.0}]

# reorder buffer column near the east edge, pins facing west
# The column's pin edge keeps the offset from the M3 and M5 track grids that
# it had in release 1.0. At another offset the router could not reach the
# pins (1,457 violations on M4 along the column's west edge).
lassign [macro_columns $core_lx $core_ux $core_width $store_width $store_height $rob_width] west_x east_x rob_x
set column_height [expr {4 * $rob_height + 3 * $rob_gap}]
set rob_y [snap [expr {$core_ly + ($core_height + $column_height) / 2.0 - $rob_height}] $row_height]
foreach name [lsort -dictionary $robs] {
    place_macro -macro_name $name -location [list $rob_x $rob_y] -orientation R0 -exact
    set rob_y [expr {$rob_y - $rob_height - $rob_gap}]
}

# segment stores, flush with the north edge (lane 0) and the south edge (lane 1)
# The first macro of a lane holds P0 and P1 and goes west of the lane's
# register columns. The orientations turn both pin edges towards the columns.
set lane_gap [expr {$east_x - $west_x - $store_width}]
if {$lane_gap < [least_lane_gap $store_height] - 1e-6} {
    error "no room between the store macros: lane gap [format %.3f $lane_gap] um"
}
set bands [dict create \
    0 [list [expr {$core_uy - $store_height}] MY R0] \
    1 [list $core_ly R180 MX]]
foreach lane [lsort -integer [dict keys $stores]] {
    lassign [dict get $bands $lane] y west_orient east_orient
    lassign [lsort -dictionary [dict get $stores $lane]] west_name east_name
    place_macro -macro_name $west_name -location [list $west_x $y] -orientation $west_orient -exact
    place_macro -macro_name $east_name -location [list $east_x $y] -orientation $east_orient -exact
}

# memory pins on the M4 tracks
# The memories' pin centres sit 60 nm inside their edge, off the M4 track
# grid at a row-snapped height, and the router cannot reach pins between
# tracks. Each macro moves down to the nearest height that puts them on tracks,
# or up where that would leave the core.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[$inst getOrient] in {MX R180}} {
        set pin_offset [expr {[$master getHeight] - $memory_pin_inset}]
    } else {
        set pin_offset $memory_pin_inset
    }
    set delta [expr {($y + $pin_offset - $track_origin) % $track_step}]
    set track_y [expr {$y - $delta}]
    if {$track_y < [$core yMin]} {
        set track_y [expr {$y + ($track_step - $delta) % $track_step}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $track_y
    $inst setPlacementStatus FIRM
}

set report [open $results/macros.rpt w]
puts $report [format "lane_gap_um %.3f" $lane_gap]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient]]
    }
}
close $report

save_stage 3_macros
