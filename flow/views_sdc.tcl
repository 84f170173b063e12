source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

set mode $::env(VIEWS_MODE)
set source_sdc constraints/$mode.sdc
# the speed grade's constraints as csx_MODE.sdc, another grade's under its own name
set view_name [expr {[info exists ::env(VIEWS_SDC_NAME)] ? $::env(VIEWS_SDC_NAME) : "csx_$mode"}]

# both corners
# The port budgets name the register whose clock arrival is nearest the
# mean, so both corners and their parasitics are loaded to pick one that
# holds at each.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $views_db
read_spef -corner slow $views/csx_ss.spef
read_spef -corner fast $views/csx_ff.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set sdc_log [captured [list read_sdc $source_sdc]]
if {[regexp {not found} $sdc_log]} {
    error "$source_sdc names objects that the design does not have"
}
set written $views_work/$view_name.written.sdc
write_sdc $written

# constraints as records
# Each command becomes one record per object, with its options sorted,
# numbers to four places and every object query resolved on the design.
set value_options {
    -clock -reference_pin -from -to -through -rise_from -rise_to -fall_from -fall_to
    -rise_through -fall_through -period -name -waveform -lib_cell -library -pin
    -input_transition_rise -input_transition_fall -time -capacitance -resistance
    -voltage -current -power -distance -source -master_clock -divide_by -multiply_by
}
set object_commands {
    set_input_delay set_output_delay set_load set_driving_cell set_case_analysis
    set_clock_uncertainty set_propagated_clock set_timing_derate set_input_transition
    set_max_transition set_max_capacitance set_max_fanout set_clock_latency set_clock_transition
}
set sdc_commands [concat $object_commands {
    current_design set_cmd_units set_units create_clock create_generated_clock
    set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
}]
set queries {
    get_ports port all_inputs port all_outputs port get_pins pin get_clocks clock all_clocks clock
    get_cells cell get_lib_cells libcell get_nets net
}

proc tagged {command args} {
    global queries
    set found [$command {*}$args]
    if {[llength $found] == 0} {
        error "$command $args matches nothing"
    }
    set tag [dict get $queries $command]
    if {$tag eq "libcell"} {
        return [lsort -unique [lmap object $found {string cat $tag : [get_name [$object liberty_library]]/[get_name $object]}]]
    }
    return [lsort -unique [lmap object $found {string cat $tag : [get_full_name $object]}]]
}

proc canonical {word} {
    if {![catch {lindex $word 0} first] && [regexp {^(port|pin|clock|cell|libcell|net):} $first]} {
        return [lsort -unique $word]
    }
    if {[string is double -strict $word]} {
        return [format %.4f $word]
    }
    return $word
}

proc record_command {store command args} {
    global value_options object_commands
    upvar #0 $store records
    set flags {}
    set options {}
    set positionals {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $value_options} {
                dict set options $word [canonical [lindex $args [incr index]]]
            } else {
                lappend flags $word
            }
        } else {
            lappend positionals [canonical $word]
        }
    }

    # defaults that the writer spells out or leaves implicit
    set referenced [dict exists $options -reference_pin]
    set options [dict remove $options -reference_pin]
    foreach option {-input_transition_rise -input_transition_fall} {
        if {[dict exists $options $option] && [dict get $options $option] == 0} {
            set options [dict remove $options $option]
        }
    }
    set flags [lsearch -all -inline -not -regexp $flags {^-(add_delay|pin_load)$}]
    if {[dict exists $options -clock] && ![string match clock:* [dict get $options -clock]]} {
        dict set options -clock clock:[dict get $options -clock]
    }
    set variants [list $flags]
    if {$command eq "set_timing_derate" && [llength [lsearch -all -inline -regexp $flags {^-(cell_delay|net_delay|cell_check)$}]] == 0} {
        set variants [list [list {*}$flags -cell_delay] [list {*}$flags -net_delay]]
    }
    if {$command in {set_input_delay set_output_delay} && "-min" ni $flags && "-max" ni $flags} {
        set variants [list [list {*}$flags -min] [list {*}$flags -max]]
    }

    # The writer names clocks bare where the source queries them.
    set objects [list {}]
    set last [lindex $positionals end]
    if {$command in {set_clock_uncertainty set_propagated_clock} && $last ne "" && ![string is double -strict $last]} {
        set last [lmap object $last {expr {[string match clock:* $object] ? $object : "clock:$object"}}]
    }
    if {$command in $object_commands && [regexp {^(port|pin|clock|cell|libcell|net):} [lindex $last 0]]} {
        set objects $last
        set positionals [lrange $positionals 0 end-1]
    }
    set words {}
    dict for {option value} $options {
        lappend words "$option=$value"
    }
    foreach variant $variants {
        foreach object $objects {
            dict set records(set) [list $command {*}[lsort $variant] {*}[lsort $words] {*}$positionals $object] 1
            if {$referenced} {
                dict incr records(reference) $command
            }
        }
    }
}

# The source's helper is not read: before the tree its port budgets count
# from the clock alone, and the reference pins are compared apart.
proc ignored {args} {
    return 0.0
}

# Evaluates an SDC in an interpreter of its own and returns its records. A
# bare interpreter knows only SDC commands and object queries, so that any
# variable, expression, source or helper left in the file stops it.
proc sdc_records {path bare} {
    global sdc_commands queries mode
    set store records_[incr ::record_count]
    upvar #0 $store records
    array set records {set {} reference {}}
    set interpreter [interp create]
    if {$bare} {
        foreach command [$interpreter eval {info commands}] {
            $interpreter hide $command
        }
        interp alias $interpreter list {} concat
    } else {
        $interpreter eval [list set ::SIGNOFF_MODE $mode]
        interp alias $interpreter source {} ignored
        interp alias $interpreter at_mean_arrival {} list -clock
        interp alias $interpreter mean_clock_arrival {} ignored
    }
    foreach command $sdc_commands {
        interp alias $interpreter $command {} record_command $store $command
    }
    foreach {command tag} $queries {
        interp alias $interpreter $command {} tagged $command
    }
    set code [catch {$interpreter eval [read_text $path]} message]
    interp delete $interpreter
    if {$code} {
        return -code error $message
    }
    return [list [dict keys $records(set)] $records(reference)]
}

# source comments
# Every source command carries the last comment block above it, and the
# names it constrains, for the comment rule below.
proc source_commands {path} {
    set commands {}
    set block {}
    set in_comment 0
    set pending ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*#} $line]} {
            if {!$in_comment} {
                set block {}
            }
            lappend block [string trim $line]
            set in_comment 1
            continue
        }
        set in_comment 0
        append pending $line \n
        if {[string index $line end] eq "\\"} {
            continue
        }
        if {[regexp {^\s*([a-z_]+)} $pending -> command]} {
            lappend commands [list $command [constrained_names $pending] $block]
        }
        set pending ""
    }
    return $commands
}

proc constrained_names {text} {
    set names {}
    foreach {match list} [regexp -all -inline {get_[a-z_]+\s+(\{[^\}]*\}|[^\]\s]+)} $text] {
        lappend names {*}[regexp -all -inline {[^\s\{\}"]+} $list]
    }
    return [lsort -unique $names]
}

# generated file
# write_sdc loses three things that sign-off needs, which are put back by rule:
# the command units of the source, a comment at every exception, and the
# driving cell's library, which it pins to the slow corner's buffer, so it is
# left out and each corner takes its own as in the source.
set source_lines [split [read_text $source_sdc] \n]
set units [lsearch -all -inline -regexp $source_lines {^\s*set_cmd_units\M}]
if {[llength $units] == 0} {
    error "$source_sdc sets no command units"
}
set commented {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_clock_groups}
set origins [source_commands $source_sdc]
set lines [list \
    "# csx constraints for mode $mode, written from $source_sdc on" \
    "# $views_db (sha256 [file_sha $views_db])." \
    "# Clocks are propagated, and port delays count from register clock pins" \
    "# picked with the parasitics of both corners loaded. Every value is resolved."]
set pending ""
set last_block {}
foreach line [split [string trimright [read_text $written] \n] \n] {
    append pending $line \n
    if {[string index $line end] eq "\\" || ![info complete $pending]} {
        continue
    }
    set command [string trimright $pending \n]
    set pending ""
    regexp {^\s*([a-z_]+)} $command -> name
    if {![info exists name] || [string match #* $command]} {
        lappend lines $command
        continue
    }
    if {$name eq "set_driving_cell"} {
        regsub {\s-library\s+\S+} $command {} command
    }
    if {$name in $commented} {
        set names [constrained_names $command]
        set block ""
        foreach origin $origins {
            lassign $origin origin_name origin_names origin_block
            if {$origin_name eq $name && $origin_names eq $names} {
                set block $origin_block
                break
            }
        }
        if {$block eq ""} {
            error "no source comment for: $command"
        }
        if {$block ne $last_block} {
            lappend lines {*}$block
        }
        set last_block $block
    } else {
        set last_block {}
    }
    lappend lines $command
    if {$name eq "current_design"} {
        lappend lines {*}[lmap line $units {string trim $line}]
    }
    unset name
}
set final $views/$view_name.sdc
write_text $final [join $lines \n]\n

# checks of the generated file
if {[catch {sdc_records $final 1} result]} {
    fail "$view_name.sdc does not stand alone: $result"
    finish_step "views sdc $mode"
}
lassign $result final_records final_references
lassign [sdc_records $source_sdc 0] source_records

# Sign-off propagates every clock once the tree is built, which the written
# file states, and the design is named.
set extra {}
foreach record $final_records {
    if {$record ni $source_records && [lindex $record 0] ni {set_propagated_clock current_design}} {
        lappend extra $record
    }
}
set missing {}
foreach record $source_records {
    if {$record ni $final_records} {
        lappend missing $record
    }
}
foreach record [lrange $missing 0 19] {
    fail "lost: $record"
}
foreach record [lrange $extra 0 19] {
    fail "added: $record"
}
if {[llength $missing] + [llength $extra] > 40} {
    fail "[llength $missing] records lost and [llength $extra] added in all"
}

set delays [llength [lsearch -all -regexp $final_records {^set_(input|output)_delay }]]
set referenced [expr {[dict exists $final_references set_input_delay] ? [dict get $final_references set_input_delay] : 0}]
incr referenced [expr {[dict exists $final_references set_output_delay] ? [dict get $final_references set_output_delay] : 0}]
if {$referenced != $delays} {
    fail "$referenced of $delays port delays name a reference pin"
}
set scan_value [dict get {func 0 shift 1} $mode]
if {[list set_case_analysis [canonical $scan_value] port:scan_en] ni $final_records} {
    fail "scan_en is not held at $scan_value"
}
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    if {[lsearch -glob $final_records "set_max_delay -ignore_clock_latency -from=clock:$from -to=clock:$to *"] < 0} {
        fail "no bound from $from to $to"
    }
    if {[lsearch -glob $final_records "set_false_path -hold -from=clock:$from -to=clock:$to *"] < 0} {
        fail "hold is checked from $from to $to"
    }
}
if {[lsearch -glob $final_records "set_max_delay -ignore_clock_latency {-from=port:rst_cfg_n port:rst_core_n} *"] < 0} {
    fail "no bound on the reset pins"
}
foreach {pattern what} {{\msource\M} source {\$} {a variable} {\mexpr\M} {an expression}} {
    foreach line [split [read_text $final] \n] {
        if {![string match #* [string trim $line]] && [regexp $pattern [regsub -all {\{[^\}]*\}} $line {}]]} {
            fail "$what outside an object name: $line"
        }
    }
}

set kinds {}
foreach record $final_records {
    dict incr kinds [lindex $record 0]
}
puts "$view_name.sdc: [llength $final_records] records, equal to $source_sdc's but for\
    [llength [lsearch -all $final_records set_propagated_clock*]] propagated clocks;\
    $referenced port delays on reference pins"
dict for {kind count} $kinds {
    puts [format "  %-22s %5d" $kind $count]
}
finish_step "views sdc $mode"
