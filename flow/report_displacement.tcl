source [file dirname [info script]]/settings.tcl
open_stage $results/10_detail_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $results/displacement.rpt w]
puts $report [format "%-60s %-6s %-10s %5s %9s %9s %9s %9s %7s" \
    register unit class slice scripted_x scripted_y placed_x placed_y moved]

# every lane and emitter flop needs a site
set flops {}
set flop_count 0
dict for {key insts} [unit_flops $block] {
    foreach inst $insts {
        dict set flops [$inst getName] $key
        incr flop_count
    }
}

set count 0
set over 0
set missing 0
set foreign 0
set unparsed 0
set worst 0.0
set total 0.0
set sited {}
set classes {}
set worst_by {}
set file [open $results/columns.sites]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    lassign $fields name x y unit class slice
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]} {
        puts $report "unparsed site line: $line"
        incr unparsed
        continue
    }
    dict set sited $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $report [format "%-60s missing" $name]
        incr missing
        continue
    }
    if {![dict exists $flops $name]} {
        puts $report [format "%-60s not a lane or emitter flop" $name]
        incr foreign
    }
    lassign [$inst getLocation] placed_x placed_y
    set placed_x [expr {$placed_x / double($dbu)}]
    set placed_y [expr {$placed_y / double($dbu)}]
    set moved [expr {hypot($placed_x - $x, $placed_y - $y)}]
    puts $report [format "%-60s %-6s %-10s %5s %9.3f %9.3f %9.3f %9.3f %7.3f" \
        $name $unit $class $slice $x $y $placed_x $placed_y $moved]
    incr count
    set total [expr {$total + $moved}]
    set worst [expr {max($worst, $moved)}]
    if {$moved > $displacement_limit} {
        incr over
    }
    set group "$unit $class"
    dict incr classes $group
    if {![dict exists $worst_by $group] || [dict get $worst_by $group] < $moved} {
        dict set worst_by $group $moved
    }
}
close $file

set unsited 0
dict for {name key} $flops {
    if {![dict exists $sited $name]} {
        puts $report [format "%-60s no site (%s)" $name [join $key " "]]
        incr unsited
    }
}

foreach group [lsort [dict keys $classes]] {
    set line [format "%-18s registers %5d worst_um %.3f" $group [dict get $classes $group] [dict get $worst_by $group]]
    puts $report $line
    puts $line
}
set summary [format "registers %d flops %d no_site %d missing %d foreign %d unparsed %d over_limit %d worst_um %.3f mean_um %.3f limit_um %.1f" \
    $count $flop_count $unsited $missing $foreign $unparsed $over $worst [expr {$count > 0 ? $total / $count : 0}] $displacement_limit]
puts $report $summary
close $report
puts $summary
if {$count == 0 || $flop_count == 0 || $unsited > 0 || $missing > 0 || $foreign > 0 || $unparsed > 0 || $over > 0} {
    puts "displacement check: FAIL"
    exit 1
}
puts "displacement check: pass"
