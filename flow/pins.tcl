source [file dirname [info script]]/settings.tcl
open_stage $results/1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spreads the ports evenly along one edge, from the start coordinate towards
# the end coordinate, so that their order on the edge is the order given.
proc spread_pins {ports edge start end} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal
    set count [llength $ports]
    set step [expr {($end - $start) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along]; set layer $pin_layer_horizontal }
            east  { set location [list $die_width $along]; set layer $pin_layer_horizontal }
            south { set location [list $along 0]; set layer $pin_layer_vertical }
            north { set location [list $along $die_height]; set layer $pin_layer_vertical }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set low $pin_edge_margin
set high_y [expr {$die_height - $pin_edge_margin}]
set high_x [expr {$die_width - $pin_edge_margin}]

# curve input, north to south in value order
# The pins stop below the north band, whose west store macro is flush with
# the west edge and blocks M4 there.
set store [[ord::get_db] findMaster $store_master]
set band_bottom [expr {$die_height - $core_margin_y - [$store getHeight] / 1000.0 - $macro_halo - $pin_edge_margin}]
# With a south band, they also stop above its west store macro.
set curve_low $low
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $store_master && [regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]
        && $lane == 1} {
        set curve_low [expr {$core_margin_y + [$store getHeight] / 1000.0 + $macro_halo + $pin_edge_margin}]
    }
}
set curve_head [concat curve_valid curve_ready curve_mode curve_strand_start [bus curve_id 32]]
set curve_points [bus curve_points 512]
set west [concat $curve_head [lrange $curve_points 0 255] clk_core rst_core_n [lrange $curve_points 256 end]]
spread_pins $west west $band_bottom $curve_low

# frame words and records, north to south
set east [concat frame_valid frame_ready [bus frame_data 128] \
    [bus rec_valid 2] rec_ready [bus rec_data 256]]
spread_pins $east east $high_y $low

# register port at the west end of the south edge, or in the channel east of
# the south band
set south [concat clk_cfg rst_cfg_n cfg_req cfg_write [bus cfg_addr 8] [bus cfg_wdata 32] \
    cfg_ack [bus cfg_rdata 32]]
if {$register_port_place eq "west"} {
    spread_pins $south south $low [expr {$register_port_share * $die_width}]
} else {
    spread_pins $south south {*}[register_port_channel [ord::get_db_block]]
}

# scan
set north [list scan_en]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $north north [expr {0.25 * $die_width}] [expr {0.75 * $die_width}]

save_stage 2_pins
