# ASAP7 kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Collect the Liberty files of one corner and threshold flavour, leaving out a later release of one FF file that the
# other corners lack
proc kit_libs {corner vt} {
    global lib_dir
    set libs {}
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${part}_${vt}_${corner}_nldm_*.lib*]
    }
    return [lsearch -all -inline -not $libs *250407*]
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeregfile_64x64.lef]
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# Cells the flow names
set site asap7sc7p5t
set plain_flop DFFHQNx1_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L

# Keep the weak cells, the flops without a scan twin and the RVT flavour out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG* *_ASAP7_75t_R}
