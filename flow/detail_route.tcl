source [file dirname [info script]]/settings.tcl

# both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results/12_global_route.odb
read_guides $results/12_global_route.guide
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# route
# The time limit stops a route that does not converge, with its violations
# left in the report.
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer \
    -output_drc $results/route_drc.rpt -droute_time_limit 5400 -verbose 1
check_antennas -report_file $results/antenna_route.rpt

save_stage 13_detail_route

# timing on extracted wires
# Extraction drops the router's patches, so it runs after the database is saved.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report $results/detail_route.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
report_wire_length -net * -detailed_route -summary > $results/wire_length_detail.rpt
