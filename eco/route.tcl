source flow/settings.tcl

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results/2_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# route
# Only the nets whose wires the edit stage removed are open. The router gets
# up to two more calls while its violation count falls, as in the main flow.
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
if {$violations > 0} {
    error "$violations router violations left, see $drc_report"
}

save_stage 3_detail_route
