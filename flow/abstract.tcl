# Slice abstract and timing view
source [file dirname [info script]]/setup.tcl

# Write the timing view of one corner without the port drivers, because the model would count the clock port's
# driver into every arc
file mkdir $build_dir/views
set view_sdc $build_dir/views/rop_slice_view.sdc
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

# A view from a routed stage carries its extracted wires and its clock tree's latency
set stage $::env(VIEW_STAGE)
set routed [file exists $build_dir/$stage.spef]
if {$routed} {
    set ::clock_tree_built 1
}
open_stage $build_dir/$stage.odb $view_sdc
if {$routed} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$stage.spef
    }
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

if {[info exists ::env(VIEW_CORNER)]} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name rop_slice_$::env(VIEW_CORNER) -cell_name rop_slice \
        $build_dir/views/rop_slice_$::env(VIEW_CORNER).lib
} else {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/rop_slice.lef
}
