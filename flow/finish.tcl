source [file dirname [info script]]/settings.tcl

# both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results/13_detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl

# The platform gives the grid layers no resistance, which stops power
# analysis, so they get one here.
set_layer_rc -layer M8 -resistance $top_rc_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $top_rc_resistance -capacitance 1e-10

# fill
# Decap cells are left out, because placed after routing they can break
# spacing to the wires.
set fillers {}
foreach flavour {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# final views
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fillers $results/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report $results/final.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $report
    report_clock_latency -scenes $scene -digits 1 >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
