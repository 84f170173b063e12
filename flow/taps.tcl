source [file dirname [info script]]/settings.tcl
open_stage $results/3_macros.odb

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage 4_taps
