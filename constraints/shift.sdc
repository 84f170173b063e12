# The kit's cells are in ps and fF but the memories' Liberty is in ns and pF,
# so the units are set here rather than taken from whichever library loads first.
set_cmd_units -time ps -capacitance fF

set shift_period 10000
# The crossings and reset wires are bounded to one core period of the
# configuration (CORE_PERIOD in ps), as in the functional mode.
if {![info exists ::env(CORE_PERIOD)] || ![string is double -strict $::env(CORE_PERIOD)]} {
    error "CORE_PERIOD (core clock period in ps) is not set"
}
set core_period $::env(CORE_PERIOD)

# clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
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

# Shift mode is defined by scan_en held high, which selects the scan input of
# every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]
set half [expr {0.5 * $shift_period}]

# curve input, records and frame words
set core_inputs [get_ports {curve_valid curve_points* curve_id* curve_strand_start curve_mode rec_ready frame_ready}]
set core_outputs [get_ports {curve_ready rec_valid* rec_data* frame_valid frame_data*}]
set_input_delay {*}$core_clock -max $half $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $half $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_clock -max $half $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max $half $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# scan chains
# Chain 0 holds the configuration domain's flops and the other chains the core's.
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
set_input_delay {*}$core_clock -max $half [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $half [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_clock -max $half [get_ports $cfg_scan_in]
set_input_delay {*}$cfg_clock -min 0 [get_ports $cfg_scan_in]
set_output_delay {*}$cfg_clock -max $half [get_ports $cfg_scan_out]
set_output_delay {*}$cfg_clock -min 0 [get_ports $cfg_scan_out]

# crossings
# No chain mixes the two clocks, which stay asynchronous while shifting. Paths
# between them are bounded as in functional mode, and hold does not apply.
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
