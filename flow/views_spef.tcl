source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

read_db $views_db

# The kit ships one set of extraction rules for every corner, so a single
# extraction gives the SPEF of both. Rules with several models would need an
# extraction for each corner, and stop the stage here.
set rules $platform/rcx_patterns.rules
if {![regexp -line {^DensityRate\s+([0-9]+)} [read_text $rules] -> models] || $models != 1} {
    error "$rules does not hold exactly one model"
}
extract_parasitics -ext_model_file $rules
write_spef $views/csx_ss.spef
file copy -force $views/csx_ss.spef $views/csx_ff.spef
puts "extracted with $rules into csx_ss.spef and csx_ff.spef"
