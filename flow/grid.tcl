source [file dirname [info script]]/settings.tcl
open_stage $results/4_taps.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.6 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.6 -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Without these cut pitches the default via arrays break the deck's via spacing
# between M6 and M7 and its wire rules between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macros
# Each macro has its own M5 and M6 at half the core pitch, which replace the
# core's M5 and M6 over it. So its M6 joins the core's M7 itself, or the macro
# is cut off from the grid.
# A macro narrower than the M7 pitch can lie between two pairs of core M7
# straps. Such a macro gets M7 straps of its own, which join the core's M8.
proc instance_pattern {inst} {
    # the database may keep the backslashes that escape the brackets
    set escaped [string map {\\ {} [ {\\?\[} ] {\\?\]} . {\.}} [$inst getName]]
    return "^$escaped\$"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair [expr {2 * $m7_width + $m7_spacing}]
set crossed {}
set uncrossed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $store_master $rob_master]} {
        continue
    }
    set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set x1 [expr {[[$inst getBBox] xMax] / double($dbu)}]
    set first [expr {$core_lx + $m7_offset - $m7_width / 2.0}]
    set k [expr {int(ceil(($x0 - $first) / $m7_pitch))}]
    if {$first + $k * $m7_pitch + $pair <= $x1} {
        lappend crossed $inst
    } else {
        lappend uncrossed $inst
    }
}
if {[llength $uncrossed] == 0} {
    define_pdn_grid -name macros -voltage_domains CORE -macro \
        -cells [list $store_master $rob_master] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
} else {
    define_pdn_grid -name macros -voltage_domains CORE -macro \
        -instances [lmap inst $crossed {instance_pattern $inst}] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
}
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width $macro_m6_width -spacing 0.096 -pitch $macro_m6_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
if {[llength $uncrossed] > 0} {
    puts "macros between the core's M7 straps: [lmap inst $uncrossed {$inst getName}]"
    define_pdn_grid -name macros_m7 -voltage_domains CORE -macro \
        -instances [lmap inst $uncrossed {instance_pattern $inst}] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid macros_m7 -layer M5 -width $macro_m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.6
    add_pdn_stripe -grid macros_m7 -layer M6 -width $macro_m6_width -spacing 0.096 -pitch $macro_m6_pitch -offset 0.6
    add_pdn_stripe -grid macros_m7 -layer M7 -width $m7_width -spacing $m7_spacing -pitch $macro_m7_pitch \
        -offset $macro_m7_offset
    add_pdn_connect -grid macros_m7 -layers {M4 M5}
    add_pdn_connect -grid macros_m7 -layers {M5 M6}
    add_pdn_connect -grid macros_m7 -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid macros_m7 -layers {M7 M8}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_grid
