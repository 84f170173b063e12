source [file dirname [info script]]/settings.tcl
open_stage $results/7_columns.odb

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# register port region
# Only the flops are held there, and their logic follows them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block register_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
    [expr {round($register_port_share * [[$block getDieArea] xMax])}] \
    [expr {[$core yMin] + round($register_port_rows * $row_height * [$block getDbUnitsPerMicron])}]
set group [odb::dbGroup_create $region register_port]
set held 0
foreach inst [$block getInsts] {
    if {[regexp $register_port_pattern [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        $group addInst $inst
        incr held
    }
}
if {$held == 0} {
    error "no register port flops match $register_port_pattern"
}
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
