source flow/settings.tcl

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results/3_detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $top_rc_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $top_rc_resistance -capacitance 1e-10
set block [ord::get_db_block]

set fillers {}
foreach flavour {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
global_connect
check_placement -verbose

# final views
write_db $results/eco.odb
write_def $results/eco.def
write_verilog -remove_cells $fillers $results/eco.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report $results/eco.rpt
set channel [open $report w]
foreach {scene corner} {slow SS fast FF} {
    puts $channel [format "worst setup %s %.1f ps" $corner [worst_slack -max -corner $scene]]
    puts $channel [format "worst hold %s %.1f ps" $corner [worst_slack -min -corner $scene]]
}
puts $channel "pins over a limit at SS: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
close $channel

# paths through the new cells
set new_pins [get_pins -quiet {eco_*/Y u_regs.reg_box_only$_DFFE_PP_/QN {u_regs.ctrl_held\[34\]$_DFFE_PP_/QN} u_regs.box_only$_DFFE_PP_/QN}]
if {[llength $new_pins] != 9} {
    error "found [llength $new_pins] of the nine outputs of the new cells"
}
foreach pin $new_pins {
    report_checks -path_delay max -scenes slow -through $pin -format end >> $report
    report_checks -path_delay min -scenes fast -through $pin -format end >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    error "pins over a slew or load limit at SS, see $report"
}
