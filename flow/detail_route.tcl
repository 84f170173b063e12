source [file dirname [info script]]/settings.tcl

# both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results/12_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# route
# The router can stop with violations left at crowded macro pins and clear
# them when it is called again on its own result, so it gets up to two more
# calls while the count falls. The time limit stops a call that does not
# converge.
proc route_violations {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

set drc_report $results/route_drc.rpt
set violations ""
for {set pass 0} {$pass < 3} {incr pass} {
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer \
        -output_drc $drc_report -droute_time_limit 3600 -verbose 1
    set previous $violations
    set violations [route_violations $drc_report]
    puts "route pass $pass: $violations violations"
    if {$violations == 0 || ($previous ne "" && $violations >= $previous)} {
        break
    }
}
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
