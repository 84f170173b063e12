source [file dirname [info script]]/settings.tcl

# both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results/11_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# routing layers
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# first route
set report $results/global_route.rpt
global_route -verbose -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# scripted registers
# They are held through repair, so it moves the logic around them.
set block [ord::get_db_block]
set scripted {}
set file [open $results/columns.sites]
while {[gets $file line] >= 0} {
    set inst [$block findInst [lindex [split $line "\t"] 0]]
    if {$inst ne "NULL"} {
        lappend scripted $inst
    }
}
close $file
foreach inst $scripted {
    $inst setPlacementStatus FIRM
}

# repair on the routes
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
foreach inst $scripted {
    $inst setPlacementStatus PLACED
}

# antennas
# The kit's technology LEF states no antenna rules and the library has no
# diode cell, so this check reports nothing on ASAP7 and there is nothing to
# repair with.
check_antennas -report_file $results/antenna.rpt

# timing on the final routes
estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "after repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
report_wire_length -net * -global_route -summary > $results/wire_length_route.rpt

save_stage 12_global_route
