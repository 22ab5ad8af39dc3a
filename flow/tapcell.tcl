# Row cutting and well taps
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_3_pins.odb

# Keep cells a little off every macro
set keepout_x 1.08
set keepout_y 0.54
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $keepout_x -halo_width_y $keepout_y

save_stage 2_4_tapcell
