set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(PNR_RESULTS)
set netlist $::env(PNR_NETLIST)
set sdc_func $::env(PNR_SDC)
set threads 4
set_thread_count $threads

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set store_master fakeram7_64x256
set rob_master fakeregfile_128x64
set memory_pin_inset 60
set macro_lefs [list $platform/lef/$store_master.lef $platform/lef/$rob_master.lef]

set slow_libs {}
foreach flavour {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
# The macros' Liberty is in ns and pF, so it is read after the cells, which set the units.
lappend slow_libs $platform/lib/NLDM/$store_master.lib $platform/lib/NLDM/$rob_master.lib

# floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set target_utilization 0.56
# The speed grade drops into release 1.2's slot, so the die keeps that
# outline and the netlist must fit it at the target utilization.
set die_outline {150.768 146.340}
# set where the outline was sized from the netlist and then fixed
set outline_from_netlist 0
set max_aspect 1.3
# core to die ring, in whole rows and sites
set core_margin_rows 1
set core_margin_sites 4
set core_margin_x [expr {$core_margin_sites * $site_width}]
set core_margin_y [expr {$core_margin_rows * $row_height}]
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_edge_margin 4.32
set register_port_share 0.35

# macros
# The store macros of the north band start at the west edge. The lane gap
# between them takes what the core's width leaves after the east channels,
# and is at least wide enough for the placed area of the lane band in
# release 1.0 at that band's density, with a halo on each side.
set west_strip_share 0.0
set lane_band_area 1501.1
set lane_band_density 0.678
set rob_channel 10.8
set east_strip 12.96
set macro_track_period 0.432
set rob_track_phase 0.162
set rob_gap 2.16
set macro_halo 2.16
# The lane gap takes the core's width that the east channels leave (rest),
# or stays at its least width and leaves the rest to the channel (least).
set lane_gap_rule rest

proc least_lane_gap {store_height} {
    global lane_band_area lane_band_density macro_halo site_width
    set gap [expr {$lane_band_area / $lane_band_density / $store_height + 2 * $macro_halo}]
    return [expr {ceil($gap / $site_width - 1e-6) * $site_width}]
}

# x of the west and east store macros and of the reorder-buffer column, in um
proc macro_columns {core_lx core_ux core_width store_width store_height rob_width} {
    global east_strip rob_track_phase macro_track_period site_width west_strip_share rob_channel lane_gap_rule
    set rob_x [expr {ceil(($core_ux - $east_strip - $rob_width - $rob_track_phase) / $macro_track_period) \
        * $macro_track_period + $rob_track_phase}]
    set rob_x [expr {round($rob_x / $site_width) * $site_width}]
    set west_x [expr {round(($core_lx + $west_strip_share * $core_width) / $site_width) * $site_width}]
    if {$lane_gap_rule eq "least"} {
        set east_x [expr {ceil(($west_x + $store_width + [least_lane_gap $store_height]) / $site_width - 1e-6) * $site_width}]
    } else {
        set east_x [expr {round(($rob_x - $rob_channel - $store_width) / $site_width) * $site_width}]
    }
    return [list $west_x $east_x $rob_x]
}

# grid
set grid_layers {M1 M2 M5 M6 M7 M8 M9}
set followpin_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.576
set m7_pitch 21.6
set m7_offset 2.0
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set macro_m5_width 0.12
set macro_m5_pitch 2.7
set macro_m6_width 0.288
set macro_m6_pitch 2.7
# M7 straps of a macro that no pair of core M7 straps crosses
set macro_m7_pitch 4.32
set macro_m7_offset 1.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set top_rc_resistance 0.01

# port registers' clock arrival
# The parent times the ports against release 1.2's clock arrival at the port
# registers. These are 1.2's means at SS by the tree stage's own estimate, in
# ps; the tree stage brings each interface back within the tolerance.
set port_arrival_target {curve 245.5 records 248.7 frame 245.0}
set port_arrival_tolerance 1.0
# further options of the tree builder
set clock_tree_options {}
set port_interfaces {
    curve {{curve_valid curve_points* curve_id* curve_strand_start curve_mode} {curve_ready}}
    records {{rec_ready} {rec_valid* rec_data*}}
    frame {{frame_ready} {frame_valid frame_data*}}
}

# routing
set min_routing_layer M1
set max_routing_layer M7
set min_signal_layer M2

# scan
set scan_flops {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chain_count 32
set scan_chain_limit 700
# chain 0 carries clk_cfg, as the scan constraints of both modes assume
set scan_domains {clk_cfg {0} clk_core {1 31}}
set scan_buffer BUFx2_ASAP7_75t_L

# register columns
# Every flop under a lane or emitter instance is scripted. The points
# registers hold the 16 coordinate values side by side, 30 bits each.
set unit_pattern {^g_lane\[([0-9]+)\]\.(u_lane|u_emit)\.}
set coordinate_bits 30
set coordinate_values 16
set lane_points {cur_points hold_points wr_points rd_points skid_points}
set emit_points {s0_points}
# Emitter registers read as fields by bit weight, with their field widths.
# An emitter flop matching none of them, and every lane flop outside the
# points registers, goes into its unit's control block.
set emit_fields {
    s*_index 16 s*_slot 8 s1_bend 31 s*_radius 30 s*_ends 15
    s2_chord 33 s3_data 16 s3_spare_data 16
}
set column_site_pitch 2.592
set column_spare_rows 1
set displacement_limit 1.0

proc unit_flops {block} {
    global unit_pattern
    set kinds {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp $unit_pattern [string map {\\ {}} [$inst getName]] -> lane unit]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $kinds $master]} {
            set cell [lindex [get_lib_cells -quiet */$master] 0]
            if {$cell eq ""} {
                error "no Liberty view of $master ([$inst getName])"
            }
            dict set kinds $master [expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] \
                && ![get_property $cell is_macro] && ![get_property $cell is_memory]}]
        }
        if {[dict get $kinds $master]} {
            dict lappend flops [list $lane $unit] $inst
        }
    }
    return $flops
}

# register port
# Its flops are held beside its pins, in the rows along the south edge under
# the pins' span.
set register_port_pattern {^u_regs\.}
set register_port_rows 30
# west: pins and rows at the south edge's west end, over a share of the die
# and a fixed row count. channel: pins and rows between the south band's east
# store macro and the reorder-buffer column, with rows for the port's cells at
# the density below.
set register_port_place west
set register_port_density 0.5

# span of the channel between the south band's east store macro and the
# reorder-buffer column, inside their halos, in um
proc register_port_channel {block} {
    global store_master rob_master macro_halo
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set store [[ord::get_db] findMaster $store_master]
    set rob [[ord::get_db] findMaster $rob_master]
    set store_width [expr {[$store getWidth] / double($dbu)}]
    lassign [macro_columns [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
        [expr {[$core dx] / double($dbu)}] $store_width [expr {[$store getHeight] / double($dbu)}] \
        [expr {[$rob getWidth] / double($dbu)}]] west_x east_x rob_x
    return [list [expr {$east_x + $store_width + $macro_halo}] [expr {$rob_x - $macro_halo}]]
}

# placement
# Repair keeps to the cells that synthesis may use, and the flops stay LVT.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* ICG* DHLx* DLLx* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    *DFF*_ASAP7_75t_SL *DFF*_ASAP7_75t_R SDF*_ASAP7_75t_SL SDF*_ASAP7_75t_R
}
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
set pad_left 1
set pad_right 1

proc open_stage {db} {
    global slow_libs sdc_func platform top_rc_resistance dont_use
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $db

    # a constraint that matches nothing stops the flow
    sta::redirect_string_begin
    read_sdc $sdc_func
    set sdc_log [sta::redirect_string_end]
    puts -nonewline $sdc_log
    if {[regexp {not found} $sdc_log]} {
        error "the constraints name objects that the design does not have"
    }

    set_dont_use $dont_use
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance $top_rc_resistance -capacitance 1e-10
    set_layer_rc -layer M9 -resistance $top_rc_resistance -capacitance 1e-10
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

# a derivative's settings over these
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}
