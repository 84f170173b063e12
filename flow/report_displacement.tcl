source [file dirname [info script]]/settings.tcl
read_db $results/10_detail_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $results/displacement.rpt w]
puts $report [format "%-60s %9s %9s %9s %9s %7s" register scripted_x scripted_y placed_x placed_y moved]

set count 0
set over 0
set missing 0
set worst 0.0
set total 0.0
set file [open $results/columns.sites]
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $report [format "%-60s missing" $name]
        incr missing
        continue
    }
    lassign [$inst getLocation] placed_x placed_y
    set placed_x [expr {$placed_x / double($dbu)}]
    set placed_y [expr {$placed_y / double($dbu)}]
    set moved [expr {hypot($placed_x - $x, $placed_y - $y)}]
    puts $report [format "%-60s %9.3f %9.3f %9.3f %9.3f %7.3f" $name $x $y $placed_x $placed_y $moved]
    incr count
    set total [expr {$total + $moved}]
    if {$moved > $worst} {
        set worst $moved
    }
    if {$moved > $displacement_limit} {
        incr over
    }
}
close $file

set summary [format "registers %d missing %d over_limit %d worst_um %.3f mean_um %.3f limit_um %.1f" \
    $count $missing $over $worst [expr {$count > 0 ? $total / $count : 0}] $displacement_limit]
puts $report $summary
close $report
puts $summary
if {$count == 0 || $missing > 0 || $over > 0} {
    exit 1
}
