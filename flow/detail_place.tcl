source [file dirname [info script]]/settings.tcl
open_stage $results/9_scan_stitch.odb

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set block [ord::get_db_block]

# scripted registers
set scripted {}
set file [open $results/columns.sites]
while {[gets $file line] >= 0} {
    set name [lindex [split $line "\t"] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scripted register $name is missing"
    }
    lappend scripted $inst
}
close $file

# Repair may size the scripted registers, so they are released for it. They
# are held again for legalization, which then moves the logic around them; the
# column pitch leaves room for the largest scan flop.
foreach inst $scripted {
    $inst setPlacementStatus PLACED
}

# electrical repair
# This buffers scan_en, the resets and the fanout of the curve input, so the
# timing below is not read from unbuffered nets.
estimate_parasitics -placement
repair_design

# input port buffers
# Every data input gets a buffer beside its pin, so that the block's timing
# models see a short wire at every input. Inputs whose net ran far from the
# pin had a model setup up to 3.9 ps short of the flat timing. The buffers are
# kept from later repair, which otherwise moves or replaces them.
set core [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [$bterm getName] in $clock_ports || [llength [$net getITerms]] == 0} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr buffered
}
puts "input port buffers: $buffered"

foreach inst $scripted {
    $inst setPlacementStatus FIRM
}
set_placement_padding -global -left $pad_left -right $pad_right
detailed_placement

# setup repair
# The lane loop's full adders drive fanouts of three to five at slews near
# 200 ps straight from synthesis, so sizing is repaired here rather than
# judged after the clock tree.
repair_timing -setup
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# every endpoint constrained once the chains are stitched
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    puts $setup_report
    error "the timing setup is incomplete after placement"
}

foreach inst $scripted {
    $inst setPlacementStatus PLACED
}
global_connect

# timing at SS
estimate_parasitics -placement
set report $results/detail_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

save_stage 10_detail_place

# congestion
global_route -verbose -allow_congestion -congestion_report_file $results/congestion.rpt
report_wire_length -net * -global_route -summary > $results/wire_length.rpt
