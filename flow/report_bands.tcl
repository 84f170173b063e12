source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(BANDS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# bands from the placed macros
set stores {}
set robs {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set outline [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    switch [[$inst getMaster] getName] \
        $store_master { lappend stores $outline } \
        $rob_master { lappend robs $outline }
}
if {[llength $stores] ni {2 4} || [llength $robs] != 4} {
    error "expected two or four store macros and four reorder-buffer macros"
}
set rob_x0 [tcl::mathfunc::min {*}[lmap box $robs {lindex $box 0}]]
set rob_x1 [tcl::mathfunc::max {*}[lmap box $robs {lindex $box 2}]]
if {[llength $stores] == 2} {
    lassign [lsort -real -index 0 $stores] west east
    set bands [list \
        lane [list [lindex $west 2] [lindex $west 1] [lindex $east 0] $core_uy] \
        channel [list [lindex $east 2] $core_ly $rob_x0 $core_uy] \
        east [list $rob_x1 $core_ly $core_ux $core_uy]]
} else {
    # two lanes: the north and south bands, the middle band between them and
    # west of the channel, then the channel and the east strip
    set sorted [lsort -real -index 1 $stores]
    lassign [lsort -real -index 0 [lrange $sorted 0 1]] south_west south_east
    lassign [lsort -real -index 0 [lrange $sorted 2 3]] north_west north_east
    set bands [list \
        lane0 [list [lindex $north_west 2] [lindex $north_west 1] [lindex $north_east 0] $core_uy] \
        lane1 [list [lindex $south_west 2] $core_ly [lindex $south_east 0] [lindex $south_west 3]] \
        middle [list $core_lx [lindex $south_west 3] [lindex $north_east 2] [lindex $north_west 1]] \
        channel [list [lindex $north_east 2] $core_ly $rob_x0 $core_uy] \
        east [list $rob_x1 $core_ly $core_ux $core_uy]]
}

# placed standard cells whose origin lies in each band, taps included and
# filler and decap cells left out
set report [open $::env(BANDS_REPORT) w]
foreach {name box} $bands {
    lassign $box x0 y0 x1 y1
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr count
        }
    }
    # rows exclude the halos beside the macros
    set rows_width [expr {$x1 - $x0 - ($name eq "east" ? 1 : ($name eq "middle" ? 0 : 2)) * $macro_halo}]
    puts $report [format "%-8s %8.3f %8.3f %8.3f %8.3f width %7.3f cells %6d area %8.1f density %5.1f%%" \
        $name $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] $count $area \
        [expr {100.0 * $area / ($rows_width * ($y1 - $y0))}]]
}
close $report
