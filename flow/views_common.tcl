set views $::env(VIEWS_DIR)
set views_work $::env(VIEWS_WORK)
set views_db $::env(VIEWS_DB)
file mkdir $views_work

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# Ends the session with the verdict line of the step and exit 1 on any failure.
proc finish_step {name} {
    global failures
    if {[llength $failures] > 0} {
        puts "$name: FAIL ([llength $failures])"
        exit 1
    }
    puts "$name: pass"
}

proc file_sha {path} {
    lindex [exec sha256sum $path] 0
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Runs a command and returns what the timer printed meanwhile.
proc captured {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} {
        error $result
    }
    return $text
}

# bus name and width of every port name, and the names that break a bus
proc bus_widths {names} {
    set bits {}
    set scalars {}
    foreach name $names {
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend bits $base $bit
        } else {
            lappend scalars $name
        }
    }
    set widths {}
    foreach name $scalars {
        dict set widths $name 1
    }
    dict for {base list} $bits {
        set list [lsort -integer -unique $list]
        if {[lindex $list 0] != 0 || [lindex $list end] != [llength $list] - 1 || [dict exists $widths $base]} {
            dict set widths $base "broken"
        } else {
            dict set widths $base [llength $list]
        }
    }
    return $widths
}

# Reads the first macro of a LEF file: its size, each pin's direction, use
# and shapes by layer, and the obstructions by layer.
proc lef_macro {path} {
    set macro {}
    set section ""
    set pin ""
    set layer ""
    foreach line [split [read_text $path] \n] {
        set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
        set head [lindex $words 0]
        if {$head eq "" || [string index $head 0] eq "#"} {
            continue
        }
        switch -- $section {
            "" {
                if {$head eq "MACRO"} {
                    dict set macro name [lindex $words 1]
                    set section macro
                }
            }
            macro {
                switch -- $head {
                    SIZE { dict set macro size [list [lindex $words 1] [lindex $words 3]] }
                    PIN {
                        set pin [lindex $words 1]
                        dict set macro pins $pin {direction "" use "" shapes {}}
                        set section pin
                    }
                    OBS { set section obs }
                    END {
                        if {[lindex $words 1] eq [dict get $macro name]} {
                            return $macro
                        }
                    }
                }
            }
            pin {
                switch -- $head {
                    DIRECTION { dict set macro pins $pin direction [lindex $words 1] }
                    USE { dict set macro pins $pin use [lindex $words 1] }
                    LAYER { set layer [lindex $words 1] }
                    RECT { dict set macro pins $pin shapes [list {*}[dict get $macro pins $pin shapes] [list $layer {*}[lrange $words 1 4]]] }
                    END {
                        if {[lindex $words 1] eq $pin} {
                            set section macro
                        }
                    }
                }
            }
            obs {
                switch -- $head {
                    LAYER { set layer [lindex $words 1] }
                    RECT { dict lappend macro obs $layer [lrange $words 1 4] }
                    END { set section macro }
                }
            }
        }
    }
    error "$path: no complete MACRO"
}

# Edge of the die that a pin shape touches: west, east, south, north, or
# inside where it touches none.
proc shape_edge {rect width height} {
    lassign $rect x0 y0 x1 y1
    set edges {}
    if {$x0 <= 0} { lappend edges west }
    if {$x1 >= $width} { lappend edges east }
    if {$y0 <= 0} { lappend edges south }
    if {$y1 >= $height} { lappend edges north }
    if {[llength $edges] == 0} {
        return inside
    }
    return [join $edges +]
}

# Timing groups of each pin of the first cell of a Liberty file, as
# {related_pin timing_type} pairs, and the library's unit and corner
# attributes.
proc liberty_arcs {path} {
    set result {units {} pins {}}
    set depth 0
    set pin ""
    set pin_depth -1
    set timing_depth -1
    set related ""
    set type ""
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {$depth == 1} {
            foreach attribute {time_unit capacitive_load_unit nom_voltage nom_temperature} {
                if {[regexp "^${attribute}\\s*(?::\\s*|\\()\"?(\[^\";)\]+)" $line -> value]} {
                    dict set result units $attribute [string trim $value]
                }
            }
        }
        if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
            set pin $name
            set pin_depth $depth
            dict set result pins $pin {}
        } elseif {[regexp {^timing\s*\(\s*\)\s*\{} $line] && $pin ne ""} {
            set timing_depth $depth
            set related ""
            set type combinational
        } elseif {$timing_depth >= 0 && [regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
            set related $name
        } elseif {$timing_depth >= 0 && [regexp {^timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
            set type $name
        }
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
            dict set result pins $pin [list {*}[dict get $result pins $pin] [list $related $type]]
            set timing_depth -1
        }
        if {$pin_depth >= 0 && $depth <= $pin_depth} {
            set pin ""
            set pin_depth -1
        }
    }
    if {$depth != 0} {
        error "$path: braces do not balance"
    }
    return $result
}

# library-level lines of a Liberty file, up to its first cell
proc liberty_head {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set lines {}
    while {[gets $channel line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
        lappend lines $line
    }
    close $channel
    return [join $lines \n]
}
