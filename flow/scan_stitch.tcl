source [file dirname [info script]]/settings.tcl
open_stage $results/8_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# flops by clock domain
set domain_of {}
foreach {clock chains} $scan_domains {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set domain_of [$inst getName] $clock
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
        error "scan flop [$inst getName] is in no scan domain"
    }
}

# synchronizer first stages
# A flop whose D input is reached, through at most three gates, from a flop
# of the other clock or from a reset pin samples an asynchronous signal. No
# chain may end on one, because its output would then be captured by the
# tester within the synchronizer's window.
proc fan_in_sources {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [list port [$bterm getName]]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            lappend sources [list flop [$inst getName]]
        } elseif {$depth > 0 && ![$master isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend sources {*}[fan_in_sources $input [expr {$depth - 1}]]
                }
            }
        }
    }
    return $sources
}

set first_stages {}
foreach name [dict keys $domain_of] {
    set inst [$block findInst $name]
    foreach source [fan_in_sources [$inst findITerm D] 3] {
        lassign $source kind other
        if {$kind eq "port" && $other in {rst_core_n rst_cfg_n}
            || $kind eq "flop" && [dict get $domain_of $other] ne [dict get $domain_of $name]} {
            dict set first_stages $name 1
        }
    }
}

# chains by location
# Flops of one domain are taken in horizontal stripes, west to east and back,
# and the resulting order is cut into chains of equal length.
set core [$block getCoreArea]
set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %s" chain clock flops "first ... last"]
set chain_members {}
foreach {clock chains} $scan_domains {
    lassign $chains first_chain chain_count
    if {$chain_count eq ""} {
        set chain_count 1
    }
    set flops [lmap name [dict keys $domain_of] {
        expr {[dict get $domain_of $name] eq $clock ? $name : [continue]}
    }]
    if {[llength $flops] == 0} {
        error "clock $clock has no scan flops"
    }
    set stripes [expr {2 * $chain_count}]
    set stripe_height [expr {double([$core dy]) / $stripes}]
    set keyed {}
    foreach name $flops {
        set box [[$block findInst $name] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set stripe [expr {min($stripes - 1, int(($y - [$core yMin]) / $stripe_height))}]
        set along [expr {$stripe % 2 == 0 ? $x : -$x}]
        lappend keyed [list $name $stripe $along]
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    set length [expr {int(ceil([llength $ordered] / double($chain_count)))}]
    if {$length > $scan_chain_limit} {
        error "clock $clock needs chains of $length flops, over the limit of $scan_chain_limit"
    }
    for {set index 0} {$index < $chain_count} {incr index} {
        set members [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        set last [expr {[llength $members] - 1}]
        for {set swap $last} {$swap > 0 && [dict exists $first_stages [lindex $members $swap]]} {incr swap -1} {
        }
        if {$swap != $last} {
            set moved [lindex $members $swap]
            lset members $swap [lindex $members $last]
            lset members $last $moved
        }
        if {[dict exists $first_stages [lindex $members end]]} {
            error "chain [expr {$first_chain + $index}] can only end on a synchronizer"
        }
        dict set chain_members [expr {$first_chain + $index}] $members
        puts $report [format "%-6d %-8s %6d  %s ... %s" [expr {$first_chain + $index}] $clock \
            [llength $members] [lindex $members 0] [lindex $members end]]
    }
}
close $report

# stitching
set buffer [$db findMaster $scan_buffer]
dict for {chain members} $chain_members {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set index 0
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            $output connect $previous
        }
        incr index
    }

    # The port's tie-off driver gives way to a buffer from the chain's end.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set tie_net {}
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    set tie_net [$input getNet]
                }
            }
            odb::dbInst_destroy $driver
            if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbNet_destroy $tie_net
            }
        }
    }
    set end [$block findInst [lindex $members end]]
    set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $port_net
    lassign [$end getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}
global_connect

save_stage 9_scan_stitch
