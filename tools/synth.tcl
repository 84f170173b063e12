lassign $argv out lanes sdc
set sources [lrange $argv 3 end]
set_thread_count 4

# libraries
# The macros' Liberty is in ns and pF, so it comes after the cells, which set the units.
read_liberty $::env(CELL_LIBS)
read_liberty $::env(MACRO_LIBS)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_128x64.lef

# cells kept out
# Every flop must have a scan twin for the swap after the floorplan, and only
# the LVT flavour gives flops and clock gates. The small xp cells stay in use,
# because the kit's inverting complex gates (OAI22, AOI22 and larger) come only
# in those sizes, and they take the inverter after a flop's QN into the hold
# multiplexer and the logic behind it.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*
    *DFF*_ASAP7_75t_SL *DFF*_ASAP7_75t_R
    *x1p*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# design
# A configuration may give defines (RTL_DEFINES), such as the derivative's
# fine clock gating.
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach name $::env(RTL_DEFINES) {
        lappend define_options -define $name
    }
}
read_rtl -top csx -parameter LANES=$lanes {*}$define_options $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set"
}
# output budgets from the registers' edge (see the constraints)
set ::synthesis_budgets 1
read_sdc -read_dir /opt/signoff $sdc

# The lane and emitter clock gates are instantiated and must stay as written.
set_dont_touch [get_cells -hierarchical *u_clock_gate*]

# memory clock gates
# The estimate of the tree puts a gate's clock at the root, where the layout
# drives it from the leaf's parent beside its macro. Its enable also drives the
# macro's own enable pin, which stays timed, so the gate's own check is left to
# the layout.
set memory_gates [get_pins -quiet -hierarchical {*u_rf.u_clock_gate_*/ENA *u_store.*u_clock_gate*/ENA}]
if {[llength $memory_gates] > 0} {
    set_false_path -to $memory_gates
}

# The longer search keeps the clock with the xp cells in use, where the
# default one misses it by about 100 ps by its own estimate.
# A derivative may name the seed of its build (SYNTH_SEED).
set seed_option {}
if {[info exists ::env(SYNTH_SEED)] && $::env(SYNTH_SEED) ne ""} {
    set seed_option [list -seed $::env(SYNTH_SEED)]
}
synthesize -effort high {*}$seed_option -stages $out/stages
write_netlist $out/csx.v

# reports
report_checks -path_count 20 > $out/paths.rpt
report_checks -path_count 20000 -format end > $out/endpoints.rpt
report_wns -digits 1 > $out/wns.rpt
report_tns -digits 1 >> $out/wns.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
