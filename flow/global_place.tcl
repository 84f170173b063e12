source [file dirname [info script]]/settings.tcl
open_stage $results/7_columns.odb

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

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
