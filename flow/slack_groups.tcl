source [file dirname [info script]]/settings.tcl

set corner $::env(SLACK_CORNER)
set check $::env(SLACK_CHECK)
set spef $::env(SLACK_SPEF)
set report $::env(SLACK_REPORT)
if {$corner ni {SS TT FF}} {
    error "SLACK_CORNER is $corner, not one of SS, TT and FF"
}
if {$check ni {setup hold}} {
    error "SLACK_CHECK is $check, not setup or hold"
}
set side [dict get {setup max hold min} $check]

# libraries of one corner, macros typical
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# The layout can also come as DEF, for a timer that cannot read this database.
set layout $::env(SLACK_DB)
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}

# The port budgets count from the mean clock arrival at the registers, so the
# wires are annotated before the constraints are read, as sign-off does. A
# driver without a load has no wire and is let pass unannotated.
proc annotate {spef} {
    read_spef $spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found ([0-9]+) unannotated drivers} $text]
            || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
        error "no annotation count after reading $spef"
    }
    if {$partial > 0} {
        error "$spef leaves $partial drivers partly annotated, so it is not of this layout"
    }
    set block [ord::get_db_block]
    set bare 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        if {[regexp {^(.+)/([^/]+)$} $name -> inst_name term]} {
            set inst [$block findInst $inst_name]
            set object [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
        } else {
            set object [$block findBTerm $name]
        }
        if {$object eq "NULL"} {
            error "annotation report names $name, which is not in the layout"
        }
        set net [$object getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr bare
        }
    }
    if {$bare > 0} {
        error "$spef leaves $bare loaded nets unannotated"
    }
}
annotate $spef

# constraints of the func mode
# SIGNOFF_MODE holds scan_en low, as in sign-off's func mode.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc_func
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {[regexp {not found} $sdc_log]} {
    error "the constraints name objects that the design does not have"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load set by the constraints after the first arrival query reaches the
# timer only once the wires are read again.
annotate $spef

# The OCV derates come from the constraints. Without them the slacks would
# read optimistic, so a design-wide early or late derate must be in force.
set effective [file rootname $report].sdc
write_sdc -no_timestamp $effective
set file [open $effective]
set sdc_text [read $file]
close $file
foreach kind {early late} {
    if {![regexp -line "^set_timing_derate (-\\S+ )*-$kind \\S+\$" $sdc_text]} {
        error "the constraints set no $kind derate on the whole design"
    }
}

# register groups
# A group is the instance without its pin, its synthesis suffix ($_DFFE_PP_)
# and its bit indices. A port keeps its name without the bit.
proc group_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    set divider [string last / $name]
    if {$divider >= 0} {
        set name [string range $name 0 [expr {$divider - 1}]]
    }
    regsub {\$[^.]*$} $name {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    return $name
}

# every endpoint once, at its worst slack
set_cmd_units -time ps
set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
set seen {}
set failing {}
set worst_paths {}
foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    set slack [get_property $end slack]
    dict set seen $name $slack
    if {$slack < 0} {
        dict lappend failing "[group_of [get_property $end startpoint]] -> [group_of $pin]" $slack
    }
    if {[llength $worst_paths] < 10} {
        lappend worst_paths [list $slack [group_of [get_property $end startpoint]] [group_of $pin]]
    }
}
if {[dict size $seen] == 0} {
    error "no constrained $check endpoint"
}

# counts and histogram in ps
set bins [lrepeat 12 0]
set below_margin 0
set below_zero 0
dict for {name slack} $seen {
    if {$slack < 30} {
        incr below_margin
    }
    if {$slack < 0} {
        incr below_zero
        set bin 0
    } elseif {$slack >= 100} {
        set bin 11
    } else {
        set bin [expr {int($slack / 10) + 1}]
    }
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
}

# report
set channel [open $report.new w]
puts $channel "corner $corner"
puts $channel "check $check"
puts $channel "layout $layout"
puts $channel "spef $spef"
puts $channel [format "worst_slack_ps %.2f" [worst_slack -$side]]
puts $channel "\n\[paths\]"
foreach path $worst_paths {
    lassign $path slack start finish
    puts $channel [format "%7.1f  %-52s %s" $slack $start $finish]
}
puts $channel "\n\[endpoints\]"
puts $channel "below_30ps $below_margin"
puts $channel "below_0ps $below_zero"
puts $channel "total [dict size $seen]"
puts $channel "\n\[histogram\]"
set low -inf
for {set bin 0} {$bin < 12} {incr bin} {
    set high [expr {$bin * 10}]
    if {$bin == 11} {
        set high inf
    }
    puts $channel [format "%4s %4s %6d" $low $high [lindex $bins $bin]]
    set low $high
}
close $channel
file rename -force $report.new $report

# failing endpoints by class (start group to end group), on request
if {[info exists ::env(SLACK_CLASSES)]} {
    set rows {}
    dict for {class slacks} $failing {
        lappend rows [list [llength $slacks] [tcl::mathfunc::min {*}$slacks] $class]
    }
    set channel [open $::env(SLACK_CLASSES) w]
    puts $channel [format "%d failing endpoints in %d classes" [dict size [dict filter $seen value -*]] [llength $rows]]
    foreach row [lsort -integer -decreasing -index 0 $rows] {
        lassign $row count worst class
        puts $channel [format "%6d %8.1f  %s" $count $worst $class]
    }
    close $channel
}
