source [file dirname [info script]]/settings.tcl
open_stage $results/5_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# swap every flop for its scan twin
# The twin has two more pins, which odb's swapMaster refuses, so each flop is
# rebuilt under its own name. SI stays open until the chains are stitched by
# location after global placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_flops $name]} {
        set inst_name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $name]] $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
        lappend left "[$inst getName] ($name)"
    }
}
if {[llength $left] > 0} {
    error "flops without a scan twin: [join [lrange $left 0 19] {, }]"
}

global_connect

set report [open $results/scan_swap.rpt w]
puts $report "swapped_flops $swapped"
close $report

save_stage 6_scan_swap
