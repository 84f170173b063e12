#!/usr/bin/env tclsh

set limit 35.0
if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: vt_mix.tcl NETLIST.v|LAYOUT.def \[SLVT_LIMIT_PERCENT\]"
    exit 2
}
set path [lindex $argv 0]
if {[llength $argv] == 2} {
    set limit [lindex $argv 1]
}
if {![file readable $path]} {
    puts "FAIL vt mix: cannot read $path"
    exit 1
}

# Taps, fillers and decaps carry no logic, so they stay out of the count
# instead of diluting the SLVT share.
set physical {^(TAPCELL|FILLER|DECAP)}
set flavour_of {R RVT L LVT SL SLVT}
set count {RVT 0 LVT 0 SLVT 0}
set skipped 0
set other 0

proc take {master} {
    global physical flavour_of count skipped other path
    if {[regexp {^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        if {[regexp $physical $master]} {
            incr skipped
        } else {
            dict incr count [dict get $flavour_of $suffix]
        }
    } elseif {[string match *ASAP7* $master]} {
        puts "FAIL vt mix: no threshold flavour in cell $master of $path"
        exit 1
    } else {
        incr other
    }
}

set file [open $path]
if {[string match -nocase *.def $path]} {
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s} $line]} {
            set inside 1
        } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            take $master
        }
    }
} else {
    set keywords {module endmodule input output inout wire assign supply0 supply1 tri reg}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]
            && $master ni $keywords} {
            take $master
        }
    }
}
close $file

set total [tcl::mathop::+ {*}[dict values $count]]
if {$total == 0} {
    puts "FAIL vt mix: no standard cells found in $path"
    exit 1
}

puts "vt mix of $path: $total cells ($skipped physical cells and $other other instances not counted)"
foreach flavour {LVT RVT SLVT} {
    puts [format "  %-5s %7d  %5.1f%%" $flavour [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $count SLVT] / $total}]
if {$share > $limit} {
    puts [format "FAIL vt mix: SLVT %.1f%% of cells, over the limit of %.1f%%" $share $limit]
    exit 1
}
puts [format "PASS vt mix: SLVT %.1f%% of cells, limit %.1f%%" $share $limit]
