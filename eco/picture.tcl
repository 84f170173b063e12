set platform $::env(FLOW_HOME)/platforms/asap7
set results [file normalize $::env(PNR_RESULTS)]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $results/eco.def

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# new cells yellow with their wires, the register port's other flops red
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^eco_|^u_regs\.(reg_box_only|box_only|ctrl_held\\\[34\\\])\$} $name]} {
        gui::highlight_inst $name 1
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                gui::focus_net [$iterm getNet]
            }
        }
    } elseif {[regexp {^u_regs\.} $name] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        gui::highlight_inst $name 4
    }
}
if {[llength $added] != 9} {
    error "found [llength $added] of the nine new cells"
}

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# the register port's corner
set left 0
set right 40
set bottom -3
set top 14
gui::add_label 1 -1.5 "new cells of ECO 1 and their wires (yellow), register-port flops (red)" "left center" white 12
gui::add_ruler 30 -1.5 35 -1.5 ""
gui::add_label 35.5 -1.5 "um" "left center" white 12
save_image -area [list $left $bottom $right $top] -width 1000 $results/eco_cells.png
