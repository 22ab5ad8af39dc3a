# Top floorplan
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/1_scan.odb

# Take the slice outline from its abstract
set slice_master [[ord::get_db] findMaster rop_slice]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Two rows of four slices facing a horizontal spine, with plain channels between the columns and an edge strip
# at each end. Sizes are multiples of 0.432 um, which is on both the M5 track and the site grid.
set grid 0.432
proc on_grid {value} {
    global grid
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set channel 10.8
set spine 30.24
set west_strip 21.6
set east_strip 12.96
set south_margin 4.32
set north_margin 2.16
set column_pitch [on_grid [expr {$slice_width + $channel}]]
set die_width [on_grid [expr {$west_strip + 3 * $column_pitch + $slice_width + $east_strip}]]
set die_height [on_grid [expr {$south_margin + 2 * $slice_height + $spine + $north_margin}]]

# Keep a margin of four rows inside the die for the pins
set margin 1.08
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# The level's routing layers, as flow/flow.mk sets them, stored in the database for placement and the tree stage
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Record the sizing
set channel_file [open $report_dir/floorplan.txt w]
puts $channel_file [format "slice_um %.3f %.3f" $slice_width $slice_height]
puts $channel_file [format "column_pitch_um %.3f" $column_pitch]
puts $channel_file [format "channel_um %.3f" [expr {$column_pitch - $slice_width}]]
puts $channel_file [format "spine_um %.3f" $spine]
puts $channel_file [format "west_strip_um %.3f" $west_strip]
puts $channel_file [format "south_margin_um %.3f" $south_margin]
puts $channel_file [format "die_um %.3f %.3f" $die_width $die_height]
close $channel_file
utl::info FLW 21 [format "die %.3f x %.3f um for slices of %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# Drop the synthesis buffers so that repair buffers by placement
remove_buffers

save_stage 2_1_floorplan
