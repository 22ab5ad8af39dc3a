# Slice floorplan
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/1_scan.odb

# Sum the cell and macro area of the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a square core that the cells and macros fill to 52 percent, on the site and row grid
set utilization 0.52
set aspect 1.0
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Leave a margin for the pins, on the M4 track grid so that macros flush with the core have their pins on track
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# The level's routing layers, as flow/flow.mk sets them, stored in the database for placement and the tree stage
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Record the sizing
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "utilization %.3f" $utilization]
puts $channel [format "core_um %.3f %.3f" $core_width $core_height]
puts $channel [format "die_um %.3f %.3f" $die_width $die_height]
close $channel
utl::info FLW 20 [format "core %.3f x %.3f um from %.0f um2 of cells and %.0f um2 of macros" \
    $core_width $core_height $cell_area $macro_area]

# Drop the synthesis buffers so that repair buffers by placement
remove_buffers

save_stage 2_1_floorplan
