set platform $::env(FLOW_HOME)/platforms/asap7
set results [file normalize $::env(PNR_RESULTS)]
set stage $::env(PNR_PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $results/$stage.def

# The supply straps would hide the cells, so this session drops them.
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -width 1600 $results/$stage.png
