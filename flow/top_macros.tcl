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

# Keep logic out of the margin strips under and over the slice rows, and steer it out of the channels between the
# columns. Placed at the mouth of the centre channel, the bus logic crowded the south strip and the channel's foot,
# and global route overflowed there.
set core [$block getCoreArea]
set strip_top [expr {round($south_margin * $dbu)}]
set strip_bottom [expr {round(($south_margin + 2 * $slice_height + $spine) * $dbu)}]
set first_column [expr {round($west_strip * $dbu)}]
set last_column [expr {round(($west_strip + 3 * $size(column_pitch_um) + $slice_width) * $dbu)}]
set centre_west [expr {round(($west_strip + $size(column_pitch_um) + $slice_width) * $dbu)}]
set centre_east [expr {round(($west_strip + 2 * $size(column_pitch_um)) * $dbu)}]

# Cut the margin strips' rows back to the edge strips and the centre channel's mouth. The global placer does not
# read placement blockages, and the legalizer could not move the cells that it put there far enough.
set keep [list [$core xMin] $first_column $centre_west $centre_east $last_column [$core xMax]]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_top && [$box yMax] <= $strip_bottom} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    foreach {low high} $keep {
        set first [expr {int(ceil(double($low - $origin_x) / $site_width))}]
        set last [expr {int(floor(double(min($high, $row_end) - $origin_x) / $site_width))}]
        if {$last > $first} {
            odb::dbRow_create $block ${name}_$first $site [expr {$origin_x + $first * $site_width}] $origin_y \
                $orient HORIZONTAL [expr {$last - $first}] $site_width
        }
    }
    incr cut
}

# Block the channels softly, so that repair and clock buffers may still go there
set row_low [list [$core yMin] [expr {round(($south_margin + $slice_height + $spine) * $dbu)}]]
set row_high [list [expr {round(($south_margin + $slice_height) * $dbu)}] [$core yMax]]
for {set column 0} {$column < 3} {incr column} {
    set x_low [expr {round(($west_strip + $column * $size(column_pitch_um) + $slice_width) * $dbu)}]
    set x_high [expr {round(($west_strip + ($column + 1) * $size(column_pitch_um)) * $dbu)}]
    foreach y_low $row_low y_high $row_high {
        set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
        $blockage setSoft
    }
}
utl::info FLW 34 "cut $cut rows in the margin strips and blocked the six channel sections softly"

save_stage 2_2_macros
