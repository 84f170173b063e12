read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# chains of the stitching report
set reported {}
set report [open $::env(SCAN_REPORT)]
if {[gets $report header] < 0 || ![string match "chain *" $header]} {
    puts "FAIL $::env(SCAN_REPORT) has no chain table"
    exit 1
}
while {[gets $report line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock flops]} {
        puts "FAIL unparsed line in $::env(SCAN_REPORT): $line"
        exit 1
    }
    dict set reported $chain $flops
}
close $report
if {[dict size $reported] == 0} {
    puts "FAIL $::env(SCAN_REPORT) lists no chain"
    exit 1
}

# every scan output carries a chain
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] && ![dict exists $reported $chain]} {
        fail "scan_out\[$chain\] has no chain in the report"
    }
}

proc net_driver {net} {
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    return $drivers
}

# walk each chain back from its output
# Every stage is counted from the connections, so a chain that the flow later
# buffered or inverted is still predicted right.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}

set lengths {}
set inversions {}
set on_chains 0
dict for {chain flops} $reported {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain: no scan_out\[$chain\] port"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set inverted 0
    set visited {}
    set broken ""
    while {1} {
        set drivers [net_driver $net]
        if {[llength $drivers] != 1} {
            set broken "net [$net getName] has [llength $drivers] drivers"
            break
        }
        lassign [lindex $drivers 0] kind driver
        if {$kind eq "port"} {
            if {$driver ne "scan_in\[$chain\]"} {
                set broken "starts at $driver"
            }
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        if {[dict exists $visited [$inst getName]]} {
            set broken "loops at [$inst getName]"
            break
        }
        dict set visited [$inst getName] 1
        set pin [[$driver getMTerm] getName]
        if {[$master findMTerm SI] ne "NULL"} {
            incr length
            if {$pin eq "QN"} {
                incr inverted
            }
            set input [$inst findITerm SI]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set input [$inst findITerm A]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inverted
            set input [$inst findITerm A]
        } else {
            set broken "passes through [$inst getName] ($cell)"
            break
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            set broken "[$inst getName] has no input net"
            break
        }
    }
    if {$broken ne ""} {
        fail "chain $chain: $broken"
        continue
    }
    if {$length != $flops} {
        fail "chain $chain: $length flops in the netlist, $flops in the report"
    }
    incr on_chains $length
    dict set lengths $chain $length
    dict set inversions $chain [expr {$inverted % 2}]
}
if {$on_chains != $scan_flops} {
    fail "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}
if {$failures > 0} {
    exit 1
}

# table for the testbench
set chains [lsort -integer [dict keys $lengths]]
set table [open $::env(SCAN_TABLE) w]
puts $table "// written by tests/scan/chain_table.tcl from $::env(SCAN_DB)"
puts $table "package scan_chains_pkg;"
puts $table "    localparam int CHAINS = [llength $chains];"
puts $table "    localparam int PORT \[CHAINS\] = '{[join $chains {, }]};"
puts $table "    localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $chains {dict get $lengths $chain}] {, }]};"
puts $table "    localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $chains {dict get $inversions $chain}] {, }]};"
puts $table "endpackage"
close $table
puts "[llength $chains] chains, $on_chains scan flops, longest [tcl::mathfunc::max {*}[dict values $lengths]]"
