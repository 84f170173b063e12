source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design csx
read_sdc $sdc_func

# area to be placed
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_flops $name]} {
        set twin [$db findMaster [dict get $scan_flops $name]]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    }
}

# core size at the target utilization
# The core is square where that area allows the macros, and otherwise no
# narrower than the north band (two store macros, the lane gap, the channel,
# the reorder-buffer column and the east strip side by side) and no lower
# than that column with its gaps and halos.
set store [$db findMaster $store_master]
set store_width [expr {[$store getWidth] / 1000.0}]
set store_height [expr {[$store getHeight] / 1000.0}]
set rob [$db findMaster $rob_master]
set rob_width [expr {[$rob getWidth] / 1000.0}]
set rob_height [expr {[$rob getHeight] / 1000.0}]
set lane_gap [least_lane_gap $store_height]
set least_width [expr {2 * $store_width + $lane_gap + $rob_channel + $rob_width + $east_strip}]
set least_height [expr {4 * $rob_height + 3 * $rob_gap + 2 * $macro_halo}]
set least_rows [expr {int(ceil($least_height / $row_height / 2.0)) * 2}]

# Taps depend on the core's size, so the size is worked out twice. The second
# pass counts a tap every two tap distances in each row (taps alternate between
# rows) and four end caps, as a row is cut once by the macros on average.
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / 1e6}]
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($cell_area + $scan_growth + $tap_total + $macro_area) / $target_utilization}]
    set side [expr {max(sqrt($core_area), $least_width)}]
    set rows [expr {max($least_rows, int(ceil($core_area / $side / $row_height / 2.0)) * 2)}]
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {max(ceil($core_area / $core_height / $site_width), \
        ceil($least_width / $site_width - 1e-6)) * $site_width}]
    set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 4}]
    set tap_total [expr {$rows * $taps_per_row * $tap_area}]
}
set aspect [expr {$core_height / $core_width}]
if {$aspect > $max_aspect || 1.0 / $aspect > $max_aspect} {
    error "core aspect ratio [format %.3f $aspect] is beyond $max_aspect"
}

# fixed outline
# The sized core above is reported only where the die has a fixed outline;
# without one, the die is the sized core with its ring.
set sized_core_um [list $core_width $core_height]
if {[llength $die_outline] == 0} {
    set die_outline [list [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]]
}
lassign $die_outline die_width die_height
set core_width [expr {round(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
set aspect [expr {$core_height / $core_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# floorplan figures
set report [open $results/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "tap_area_um2 %.1f" $tap_total]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "sized_core_area_um2 %.1f" $core_area]
puts $report [format "least_core_um %.3f %.3f" $least_width [expr {$least_rows * $row_height}]]
puts $report [format "least_lane_gap_um %.3f" $lane_gap]
puts $report [format "sized_core_um %.3f %.3f" {*}$sized_core_um]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $report [format "aspect %.3f" $aspect]
puts $report [format "utilization_pct %.2f" \
    [expr {100.0 * ($cell_area + $scan_growth + $tap_total + $macro_area) / ($core_width * $core_height)}]]
close $report

save_stage 1_floorplan
