proc fail {message} {
    puts "FAIL power: $message"
    exit 1
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc optional_env {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

set_thread_count [require_env POWER_THREADS]
set out [require_env POWER_OUT]
file mkdir [file dirname $out]

# libraries and layout
foreach lib [concat [require_env CELL_LIBS] [require_env MACRO_LIBS]] {
    read_liberty $lib
}
read_db [require_env POWER_DB]

# parasitics, estimated from placement with the platform's layer RC where no SPEF is given
set spef [optional_env POWER_SPEF]
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    puts "PARASITICS $spef"
} else {
    source [require_env ASAP7]/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
}

# functional mode, scan_en held low
set ::SIGNOFF_MODE 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# activity
set vcd [optional_env POWER_VCD]
set activity [optional_env POWER_ACTIVITY]
if {$vcd ne ""} {
    read_vcd -scope [require_env POWER_SCOPE] $vcd
    set origin vcd
} elseif {$activity ne ""} {
    # The file calls two setters by their internal names, which this timer
    # does not have. They map onto set_power_activity, whose density is in
    # transitions per command time unit.
    namespace eval ::so {}
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
    }
    source $activity
    set origin user
} else {
    fail "neither POWER_VCD nor POWER_ACTIVITY is set"
}

# annotation
# The timer takes the clocks' own activity on the clock network, so a pin
# counts as read when its activity comes from the file or from a clock.
set pins 0
set pins_read 0
set nets 0
set nets_read 0
set origins [dict create]
set scene [sta::cmd_scene]
set table [open $out.instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        if {![regexp {^(TAPCELL|FILLER)} $cell]} {
            fail "no Liberty for $name ($cell)"
        }
        puts $table [join [list $name $cell 0.0 0.0 0.0 0.0] \t]
        continue
    }
    puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set used [lindex [get_property $pin activity] 2]
        dict incr origins $used
        set read [expr {$used eq $origin || $used eq "clock"}]
        incr pins
        incr pins_read $read
        if {[get_property $pin direction] eq "output"} {
            incr nets
            incr nets_read $read
        }
    }
}
close $table
report_activity_annotation > $out.annotation.rpt
puts "ORIGINS $origins"
set pin_share [expr {100.0 * $pins_read / max($pins, 1)}]
set net_share [expr {100.0 * $nets_read / max($nets, 1)}]
puts [format "ANNOTATION %s pins %d of %d (%.2f%%), driven nets %d of %d (%.2f%%)" \
    $origin $pins_read $pins $pin_share $nets_read $nets $net_share]

# clock pins behind each lane and emitter gate
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set gclk [get_pins -of_objects $gate -filter "direction == output"]
    puts "GATE [get_full_name $gate] GCLK [get_property $gclk activity]"
}

# power by group
report_power -digits 6 > $out.power.rpt
set report [open $out.power.rpt]
set groups [dict create]
foreach line [split [read $report] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
            $line -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
close $report
if {![dict exists $groups Total]} {
    fail "no Total line in $out.power.rpt"
}
dict for {group values} $groups {
    puts [format "POWER %-13s internal %8.3f  switching %8.3f  leakage %7.3f  total %8.3f mW" $group \
        {*}[lmap value $values {expr {$value * 1e3}}]]
}

# assumed memory power
# The memory views carry no array power, so a fixed figure per macro is
# added on top of them, as the requirements assume.
set assumed 0.0
set counts {}
foreach {master milliwatts} [optional_env POWER_MEMORY_MW] {
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master"]]
    set assumed [expr {$assumed + $count * $milliwatts}]
    lappend counts "$count x $master at $milliwatts mW"
}
set views [expr {[lindex [dict get $groups Total] 3] * 1e3}]
puts [format "POWER views %.3f mW" $views]
puts [format "POWER with assumed memory power %.3f mW (%.3f mW added: %s)" [expr {$views + $assumed}] $assumed \
    [join $counts ", "]]

if {$net_share < 95.0} {
    fail [format "activity read for %.2f%% of driven nets, below 95%%" $net_share]
}
puts "PASS power"
