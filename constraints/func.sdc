# The kit's cells are in ps and fF but the memories' Liberty is in ns and pF,
# so the units are set here rather than taken from whichever library loads first.
set_cmd_units -time ps -capacitance fF

# The core period comes from the configuration: CORE_PERIOD in ps, 909 for
# 1.1 GHz and 833 for the 1.2 GHz speed grade. Without it the constraints stop.
if {![info exists ::env(CORE_PERIOD)] || ![string is double -strict $::env(CORE_PERIOD)]} {
    error "CORE_PERIOD (core clock period in ps) is not set"
}
set core_period $::env(CORE_PERIOD)
set cfg_period 4000

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have typical views only, so their delays carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Sign-off holds scan_en low in this mode. The flow leaves it free, so that
# repair also fixes hold on the shift paths through the scan multiplexers.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Synthesis has no tree and counts an output's budget from the clock's source,
# so the output paths lose the tree's depth that layout gives back through the
# mean arrival. For synthesis alone the outputs go on virtual clocks, which
# count from the registers' edge.
set core_out_clock $core_clock
set cfg_out_clock $cfg_clock
if {[info exists ::synthesis_budgets] && $::synthesis_budgets} {
    create_clock -name clk_core_ports -period $core_period
    create_clock -name clk_cfg_ports -period $cfg_period
    set core_out_clock {-clock clk_core_ports}
    set cfg_out_clock {-clock clk_cfg_ports}
}
set core_in [expr {0.45 * $core_period}]
set core_out [expr {0.40 * $core_period}]

# curve input
set curve_inputs [get_ports {curve_valid curve_points* curve_id* curve_strand_start curve_mode}]
set_input_delay {*}$core_clock -max $core_in $curve_inputs
set_input_delay {*}$core_clock -min 0 $curve_inputs
set_output_delay {*}$core_out_clock -max $core_out [get_ports curve_ready]
set_output_delay {*}$core_out_clock -min 0 [get_ports curve_ready]

# records
set_input_delay {*}$core_clock -max $core_in [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rec_ready]
set_output_delay {*}$core_out_clock -max $core_out [get_ports {rec_valid* rec_data*}]
set_output_delay {*}$core_out_clock -min 0 [get_ports {rec_valid* rec_data*}]

# frame words
set_input_delay {*}$core_clock -max $core_in [get_ports frame_ready]
set_input_delay {*}$core_clock -min 0 [get_ports frame_ready]
set_output_delay {*}$core_out_clock -max $core_out [get_ports {frame_valid frame_data*}]
set_output_delay {*}$core_out_clock -min 0 [get_ports {frame_valid frame_data*}]

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_clock -max [expr {0.5 * $cfg_period}] $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_out_clock -max [expr {0.5 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_out_clock -min 0 $cfg_outputs

# scan
# Chain 0 holds the configuration domain's flops and the other chains the
# core's, so each chain's ports are timed on its own clock. scan_en is timed on
# the core clock only, and its paths to the configuration domain fall under the
# bound between the clocks below.
set cfg_chains {0}
set core_scan_in {}
set core_scan_out {}
set cfg_scan_in {}
set cfg_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain in $cfg_chains} {
        lappend cfg_scan_in "scan_in\[$chain\]"
        lappend cfg_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports "scan_en $core_scan_in"]
set_input_delay {*}$core_clock -min 0 [get_ports "scan_en $core_scan_in"]
set_output_delay {*}$core_out_clock -max [expr {0.5 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_out_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_clock -max [expr {0.5 * $cfg_period}] [get_ports $cfg_scan_in]
set_input_delay {*}$cfg_clock -min 0 [get_ports $cfg_scan_in]
set_output_delay {*}$cfg_out_clock -max [expr {0.5 * $cfg_period}] [get_ports $cfg_scan_out]
set_output_delay {*}$cfg_out_clock -min 0 [get_ports $cfg_scan_out]

# crossings
# The two clocks are asynchronous. Every path between them ends at a two-flop
# synchronizer or at a held copy that a synchronized request qualifies, so its
# delay is bounded to one core period and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# resets
# The reset pins are asynchronous and reach only their own two-flop
# synchronizers. Each is launched from its own clock at the registers' mean
# arrival, so that its first stage counts as constrained and hold needs no
# padding behind the tree, and the wire is bounded to one core period.
set_input_delay 0 {*}$core_clock [get_ports rst_core_n]
set_input_delay 0 {*}$cfg_clock [get_ports rst_cfg_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
