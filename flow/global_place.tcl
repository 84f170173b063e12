source [file dirname [info script]]/settings.tcl
open_stage $results/7_columns.odb

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# register port region
# Only the flops are held there, and their logic follows them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_cells {}
set port_area 0.0
foreach inst [$block getInsts] {
    if {[regexp $register_port_pattern [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend port_cells $inst
        set master [$inst getMaster]
        set port_area [expr {$port_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {[llength $port_cells] == 0} {
    error "no register port flops match $register_port_pattern"
}
if {$register_port_place eq "west"} {
    set port_box [list [$core xMin] [$core yMin] \
        [expr {round($register_port_share * [[$block getDieArea] xMax])}] \
        [expr {[$core yMin] + round($register_port_rows * $row_height * $dbu)}]]
} else {
    # rows for the port's cells at their density, across the channel
    lassign [register_port_channel $block] port_x0 port_x1
    set port_rows [expr {int(ceil($port_area / $register_port_density / ($port_x1 - $port_x0) / $row_height))}]
    set port_box [list [expr {round($port_x0 * $dbu)}] [$core yMin] \
        [expr {round($port_x1 * $dbu)}] [expr {[$core yMin] + round($port_rows * $row_height * $dbu)}]]
    puts [format "register port region %.3f x %d rows for %.1f um2 of cells" [expr {$port_x1 - $port_x0}] \
        $port_rows $port_area]
}
set region [odb::dbRegion_create $block register_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$port_box
set group [odb::dbGroup_create $region register_port]
foreach inst $port_cells {
    $group addInst $inst
}
set held [llength $port_cells]
puts "register port region holds $held flops"

# The scripted registers stay FIRM here, so the placer builds the logic
# around them.
global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left $pad_left -pad_right $pad_right

estimate_parasitics -placement
set report $results/global_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report

save_stage 8_global_place
