# Top slice placement
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster rop_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Read the sizes that the floorplan chose
set channel [open $report_dir/floorplan.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] >= 2} {
        set size([lindex $line 0]) [lrange $line 1 end]
    }
}
close $channel

# Find the slices by master. Slice n serves pixels with {y[0], x[1:0]} = n, so its column is x[1:0] from west to
# east and its row y[0] from south to north.
set west_strip $size(west_strip_um)
set south_margin $size(south_margin_um)
set spine $size(spine_um)
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rop_slice"} {
        continue
    }
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
        utl::error FLW 32 "cannot tell the slice number of [$inst getName]"
    }
    set column [expr {$number % 4}]
    set row [expr {$number / 4}]
    set x [expr {$west_strip + $column * $size(column_pitch_um)}]

    # Face both rows to the spine: the south row upright, the north row mirrored about x
    if {$row == 0} {
        set y $south_margin
        set orient R0
    } else {
        set y [expr {$south_margin + $slice_height + $spine}]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    incr slices
}
if {$slices != 8} {
    utl::error FLW 33 "expected eight slices, found $slices"
}

save_stage 2_2_macros
