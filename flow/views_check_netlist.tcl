source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

set mode $::env(VIEWS_MODE)
set step "views-check netlist $mode"

# netlist as delivered
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $views/csx.v
link_design csx
set block [ord::get_db_block]

# mode constraints
# Every warning of the reader counts, an unmatched name most of all.
if {[catch {captured [list read_sdc $views/csx_$mode.sdc]} sdc_log]} {
    fail "reading csx_$mode.sdc stopped: $sdc_log"
    finish_step $step
}
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR|not found} $line]} {
        fail "reading csx_$mode.sdc: $line"
    }
}

# An input port that nothing in the netlist reads is an endpoint without a
# check, and only such ports may be listed as unconstrained.
set setup_log [captured {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
set heading ""
set unread {}
foreach line [split $setup_log \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
        set heading unconstrained
        continue
    }
    if {$heading eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
        set bterm [$block findBTerm $name]
        set loads {}
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            set loads [[$bterm getNet] getITerms]
        }
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength $loads] == 0} {
            lappend unread $name
            continue
        }
    }
    set heading ""
    fail "check_setup: $line"
}
if {[llength $unread] > 0} {
    puts "unread inputs, listed as unconstrained endpoints: $unread"
}
puts "csx_$mode.sdc on csx.v: [llength [all_clocks]] clocks, [llength [get_ports]] ports,\
    [llength [split [string trim $sdc_log] \n]] reader lines, [llength [split [string trim $setup_log] \n]] check_setup lines"

# ports against the LEF's pins
read_lef -library $views/csx.lef
set master [[ord::get_db] findMaster csx]
if {$master eq "NULL"} {
    fail "csx.lef defines no macro csx"
    finish_step $step
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
}
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set pins [$mterm getName] [$mterm getIoType]
    }
}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        fail "port $name of csx.v has no LEF pin"
    } elseif {[dict get $pins $name] ne $direction} {
        fail "port $name is $direction in csx.v and [dict get $pins $name] in csx.lef"
    }
}
dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
        fail "LEF pin $name is no port of csx.v"
    }
}
set port_widths [bus_widths [dict keys $ports]]
set pin_widths [bus_widths [dict keys $pins]]
dict for {name width} $port_widths {
    if {![dict exists $pin_widths $name] || [dict get $pin_widths $name] ne $width} {
        fail "$name is $width wide in csx.v and [expr {[dict exists $pin_widths $name] ? [dict get $pin_widths $name] : 0}] in csx.lef"
    }
}
puts "csx.v against csx.lef: [dict size $ports] signal ports in [dict size $port_widths] buses and scalars,\
    [dict size $pins] signal pins in [dict size $pin_widths]"
finish_step $step
