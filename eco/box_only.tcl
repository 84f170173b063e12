source flow/settings.tcl

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $results/box_only.rpt w]

set fillers {}
foreach flavour {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# start placement, to show afterwards that no start cell moved
set start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} {
        dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
}

# connections by query
proc inst_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc net_at {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return $net
}

proc driver_of {net {master ""}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {$master ne "" && [[$inst getMaster] getName] ne $master} {
                error "[$net getName] is driven by [[$inst getMaster] getName], not $master"
            }
            return $inst
        }
    }
    error "net [$net getName] has no driving cell"
}

# The gate that computes a register's next state, behind any hold or repair
# buffers. Its kind is checked, because its pins are then reused by function.
proc next_state_gate {flop master} {
    set gate [driver_of [net_at [inst_of $flop] D]]
    while {[string match BUFx* [[$gate getMaster] getName]]} {
        set gate [driver_of [net_at $gate A]]
    }
    if {[[$gate getMaster] getName] ne $master} {
        error "$flop is computed by [[$gate getMaster] getName], not $master"
    }
    return $gate
}

proc add_cell {master name} {
    global block db added
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    lappend added $inst
    return $inst
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc chain_successor {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        error "[$net getName] feeds [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

global_route -start_incremental

# start cells beside the change
set max_depth_1 [inst_of {u_regs.reg_max_depth[1]$_DFFE_PP_}]
set held_33 [inst_of {u_regs.ctrl_held[33]$_DFFE_PP_}]
set core_depth_1 [inst_of {u_regs.max_depth[1]$_DFFE_PP_}]
set s1_mode [inst_of {u_issue.s1_mode$_DFFE_PP_}]
set out_mode [inst_of {u_issue.out_mode$_DFFE_PP_}]
set rdata_2 [inst_of {u_regs.cfg_rdata[2]$_DFFE_PP_}]

# shared terms of the register file
# reg_max_depth[0]: A2 is a CTRL write or the configuration reset, and its
# driver's A1 is low for address 0x01.
set write_gate [next_state_gate {u_regs.reg_max_depth[0]$_DFFE_PP_} OAI211xp5_ASAP7_75t_R]
set write_enable [net_at $write_gate A2]
set ctrl_address_n [net_at [driver_of $write_enable OAI21x1_ASAP7_75t_R] A1]
driver_of $ctrl_address_n NAND4xp25_ASAP7_75t_R

# reg_tol[2]: A2 is low when the reset is released and cfg_wdata[2] is high.
set tol_gate [next_state_gate {u_regs.reg_tol[2]$_DFFE_PP_} OAI22xp33_ASAP7_75t_R]
set write_data_n [net_at $tol_gate A2]
driver_of $write_data_n NAND2xp33_ASAP7_75t_R

# ctrl_held[33]: A1 is low and B1 high when a transfer starts.
set held_gate [next_state_gate {u_regs.ctrl_held[33]$_DFFE_PP_} OAI22xp33_ASAP7_75t_R]
if {[net_at $held_gate A2] ne [net_at $max_depth_1 QN]} {
    error "ctrl_held\[33\] does not load reg_max_depth\[1\] at A2"
}

# tol[0]: the core copy's load and reset terms on A2, A3 and B1, the held bit on A1.
set copy_gate [next_state_gate {u_regs.tol[0]$_DFFE_PP_} OAI32xp33_ASAP7_75t_R]
if {[net_at $copy_gate A1] ne [net_at [inst_of {u_regs.ctrl_held[0]$_DFFE_PP_}] QN]} {
    error "tol\[0\] does not load ctrl_held\[0\] at A1"
}

# cfg_rdata[1]: its read term's B input is high for a read access out of reset,
# and that inverter's input is the low form.
set read_gate [next_state_gate {u_regs.cfg_rdata[1]$_DFFE_PP_} OAI21x1_ASAP7_75t_R]
set read_term [driver_of [net_at $read_gate B] OAI31xp33_ASAP7_75t_R]
set read_n [net_at [driver_of [net_at $read_term B] INVx1_ASAP7_75t_R] A]

# out_mode and cfg_rdata[2]: B2 carries the inverted new value while the register loads.
set mode_gate [next_state_gate {u_issue.out_mode$_DFFE_PP_} OAI22xp33_ASAP7_75t_R]
if {[net_at $mode_gate B2] ne [net_at $s1_mode QN]} {
    error "out_mode does not take s1_mode at B2"
}
set rdata_gate [next_state_gate {u_regs.cfg_rdata[2]$_DFFE_PP_} OAI22xp33_ASAP7_75t_R]
set rdata_value_n [net_at $rdata_gate B2]

# new cells
set added {}
set box [add_cell SDFHx1_ASAP7_75t_L {u_regs.reg_box_only$_DFFE_PP_}]
# Bus indices in instance names are stored escaped, as synthesis wrote them.
set held [add_cell SDFHx1_ASAP7_75t_L {u_regs.ctrl_held\[34\]$_DFFE_PP_}]
set copy [add_cell SDFHx2_ASAP7_75t_L {u_regs.box_only$_DFFE_PP_}]
set write_inverter [add_cell INVx1_ASAP7_75t_R eco_box_only_write_inv]
set box_next [add_cell OAI22xp33_ASAP7_75t_R eco_box_only_mux]
set held_next [add_cell OAI22xp33_ASAP7_75t_R eco_ctrl_held_34_mux]
set copy_next [add_cell OAI32xp33_ASAP7_75t_R eco_box_only_copy_mux]
set mode_next [add_cell AND2x2_ASAP7_75t_R eco_issued_mode_nor]
set read_next [add_cell OA31x2_ASAP7_75t_R eco_cfg_rdata_2_or]

set box_n [odb::dbNet_create $block eco_reg_box_only_n]
set held_n [odb::dbNet_create $block eco_ctrl_held_34_n]
set copy_n [odb::dbNet_create $block eco_box_only_n]
set write_enable_n [odb::dbNet_create $block eco_box_only_write_n]
set box_d [odb::dbNet_create $block eco_box_only_next]
set held_d [odb::dbNet_create $block eco_ctrl_held_34_next]
set copy_d [odb::dbNet_create $block eco_box_only_copy_next]
set mode_n [odb::dbNet_create $block eco_issued_mode_n]
set rdata_n [odb::dbNet_create $block eco_cfg_rdata_2_n]

# CTRL.box_only, written with max_depth and cleared by the configuration reset
join_pin $write_inverter A $write_enable
join_pin $write_inverter Y $write_enable_n
join_pin $box_next A1 $write_enable_n
join_pin $box_next A2 $write_data_n
join_pin $box_next B1 $box_n
join_pin $box_next B2 $write_enable
join_pin $box_next Y $box_d
join_pin $box D $box_d
join_pin $box QN $box_n
join_pin $box CLK [net_at $max_depth_1 CLK]
join_pin $box SE [net_at $max_depth_1 SE]

# held copy, bit 34
join_pin $held_next A1 [net_at $held_gate A1]
join_pin $held_next A2 $box_n
join_pin $held_next B1 [net_at $held_gate B1]
join_pin $held_next B2 $held_n
join_pin $held_next Y $held_d
join_pin $held D $held_d
join_pin $held QN $held_n
join_pin $held CLK [net_at $held_33 CLK]
join_pin $held SE [net_at $held_33 SE]

# core copy, reset to 0 and loaded with tol
join_pin $copy_next A1 $held_n
join_pin $copy_next A2 [net_at $copy_gate A2]
join_pin $copy_next A3 [net_at $copy_gate A3]
join_pin $copy_next B1 [net_at $copy_gate B1]
join_pin $copy_next B2 $copy_n
join_pin $copy_next Y $copy_d
join_pin $copy D $copy_d
join_pin $copy QN $copy_n
join_pin $copy CLK [net_at $core_depth_1 CLK]
join_pin $copy SE [net_at $core_depth_1 SE]

# issued mode: out_mode loads s1_mode or box_only, so B2 takes the NOR of both
join_pin $mode_next A [net_at $s1_mode QN]
join_pin $mode_next B $copy_n
join_pin $mode_next Y $mode_n
join_pin $mode_gate B2 $mode_n

# read-back: bit 2 of a CTRL read is box_only
join_pin $read_next A1 $box_n
join_pin $read_next A2 $ctrl_address_n
join_pin $read_next A3 $read_n
join_pin $read_next B1 $rdata_value_n
join_pin $read_next Y $rdata_n
join_pin $rdata_gate B2 $rdata_n

# scan
# The two configuration flops follow reg_max_depth[1] in chain 0, and the
# core copy follows max_depth[1] in its core chain.
join_pin $box SI [net_at $max_depth_1 QN]
join_pin $held SI $box_n
join_pin $held_33 SI $held_n
set core_next [chain_successor [net_at $core_depth_1 QN]]
join_pin $copy SI [net_at $core_depth_1 QN]
join_pin $core_next SI $copy_n
puts $report "scan: reg_box_only and ctrl_held\[34\] between [$max_depth_1 getName] and [$held_33 getName]"
puts $report "scan: box_only between [$core_depth_1 getName] and [$core_next getName]"

# chain of a flop, found by following the scan path to its output port
# Hold buffers and inverters on the scan path are passed through.
proc scan_step {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
                    lappend found [list port $chain]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {$pin eq "A" && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
                    lappend further [net_at $inst Y]
                }
            }
        }
        set nets $further
    }
    if {[llength $found] != 1} {
        error "the scan path from [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

proc chain_of {inst} {
    for {set step 0} {$step < 2000} {incr step} {
        lassign [scan_step [net_at $inst QN]] kind next
        if {$kind eq "port"} {
            return $next
        }
        set inst $next
    }
    error "no scan output within 2000 flops of [$inst getName]"
}

# the stitching report with the longer chains
set lengthened [dict create [chain_of $box] 2]
dict incr lengthened [chain_of $copy] 1
set source [open $::env(ECO_START_SCAN)]
set target [open $results/scan_chains.rpt w]
puts $target [gets $source]
while {[gets $source line] >= 0} {
    if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(\s.*)$} $line -> chain middle flops rest] && [dict exists $lengthened $chain]} {
        set line [format "%s%s%*d%s" $chain $middle [string length $flops] [expr {$flops + [dict get $lengthened $chain]}] $rest]
    }
    puts $target $line
}
close $source
close $target
dict for {chain count} $lengthened {
    puts $report "scan: chain $chain gains $count flops"
}

# placement
# Each new cell goes to the nearest run of filler-only sites at or around the
# cell that it serves. Only the fillers under it are removed.
set targets [list \
    $box $max_depth_1 $write_inverter $max_depth_1 $box_next $max_depth_1 \
    $held $held_33 $held_next $held_33 \
    $copy $core_depth_1 $copy_next $core_depth_1 \
    $mode_next $out_mode $read_next $rdata_2]
set search_rows 12

set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_dbu [[[lindex [lindex $rows 0] 1] getSite] getWidth]
set row_dbu [[[lindex [lindex $rows 0] 1] getSite] getHeight]

# occupied spans of the rows near the targets
set wanted {}
foreach {inst anchor} $targets {
    set y [lindex [$anchor getLocation] 1]
    for {set k -$search_rows} {$k <= $search_rows} {incr k} {
        dict set wanted [expr {$y + $k * $row_dbu}] 1
    }
}
set spans {}
foreach inst [$block getInsts] {
    if {$inst in $added || ![$inst isPlaced]} {
        continue
    }
    set box_of [$inst getBBox]
    set filler [expr {[[$inst getMaster] getName] in $fillers}]
    for {set y [$box_of yMin]} {$y < [$box_of yMax]} {incr y $row_dbu} {
        if {[dict exists $wanted $y]} {
            dict lappend spans $y [list [$box_of xMin] [$box_of xMax] $filler $inst]
        }
    }
}

set removed {}
set group [$block findGroup register_port]
set region [$group getRegion]
set region_box [lindex [$region getBoundaries] 0]
foreach {inst anchor} $targets {
    lassign [$anchor getLocation] anchor_x anchor_y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach entry $rows {
        lassign $entry y row
        if {abs($y - $anchor_y) > $search_rows * $row_dbu || ![dict exists $spans $y]} {
            continue
        }
        set row_box [$row getBBox]
        set occupied [lsort -integer -index 0 [dict get $spans $y]]
        # sites covered only by fillers, as runs
        set run_start ""
        set run_end ""
        foreach span [concat $occupied [list [list [$row_box xMax] [$row_box xMax] 0 ""]]] {
            lassign $span x0 x1 filler
            if {$filler && $run_start ne "" && $x0 == $run_end} {
                set run_end $x1
                continue
            }
            if {$run_start ne "" && $run_end - $run_start >= $width} {
                set x [expr {max($run_start, min($run_end - $width, $anchor_x - $width / 2))}]
                set x [expr {$x - ($x - [$row_box xMin]) % $site_dbu}]
                if {$x < $run_start} {
                    incr x $site_dbu
                }
                if {$x + $width <= $run_end} {
                    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y $row]
                    }
                }
            }
            if {$filler} {
                set run_start $x0
                set run_end $x1
            } else {
                set run_start ""
                set run_end ""
            }
        }
    }
    if {$best eq ""} {
        error "no free run of [expr {$width / double($site_dbu)}] sites near [$anchor getName]"
    }
    lassign $best distance x y row

    # fillers under the cell
    set kept {}
    foreach span [dict get $spans $y] {
        lassign $span x0 x1 filler other
        if {$filler && $x0 < $x + $width && $x1 > $x} {
            lappend removed [[$other getMaster] getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $span
        }
    }
    lappend kept [list $x [expr {$x + $width}] 0 $inst]
    dict set spans $y $kept

    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$x >= [$region_box xMin] && $x + $width <= [$region_box xMax]
            && $y >= [$region_box yMin] && $y + $row_dbu <= [$region_box yMax]} {
        $group addInst $inst
    }
    puts $report [format "placed %-34s %-24s at %8.3f %7.3f, %5.2f um from %s" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}] \
        [$anchor getName]]
}

# refill the gaps beside the new cells
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement -verbose

set refilled 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
        incr refilled
    }
}

# no start cell moved
set moved 0
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "start cell $name was removed"
    }
    if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
        puts $report "moved $name"
        incr moved
    }
}
if {$moved > 0} {
    error "$moved start cells moved"
}

# supplies of the new cells
foreach inst $added {
    foreach pin {VDD VSS} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne $pin} {
            error "[$inst getName]/$pin is not on $pin"
        }
    }
}

# wires of every net on a new cell
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
save_stage 1_cells
global_route -end_incremental

puts $report "cells added: [llength $added]"
puts $report "fillers removed: [llength $removed] ([lsort -unique $removed])"
puts $report "fillers added: $refilled"
puts $report "start cells moved: $moved"
puts $report "nets rerouted: [llength $touched]"
foreach net [lsort [lmap net $touched {$net getName}]] {
    puts $report "  $net"
}
close $report

save_stage 2_global_route
