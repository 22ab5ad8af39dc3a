# Standard cells added by each stage of a level

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "rop_slice"}]
set stages {1_scan 2_floorplan 3_1_place_gp 3_2_place_resized 3_place 4_1_cts 4_cts 5_1_grt 5_route 6_final 6_eco 7_eco}
set failures 0

set rows {}
foreach stage $stages {
    set file build/$design/$stage.odb
    set db [odb::dbDatabase_create]
    if {![file exists $file] || [catch {odb::read_db $db $file}] || [$db getChip] eq "NULL"} {
        puts "FAIL: cannot read $file"
        incr failures
        continue
    }
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]

    # Sum the standard cells, leaving out macros, taps and fill
    set count 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $master_area}]
        } elseif {$type ne "CORE_WELLTAP" && ![string match ENDCAP* $type] && $type ne "CORE_SPACER"} {
            incr count
            set area [expr {$area + $master_area}]
        }
    }

    # Keep the core of the stage; a netlist stage takes the floorplan's core below
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area > 0 && ![info exists floorplan_core]} {
        set floorplan_core $core_area
    }
    lappend rows [list $stage $count $area $macro_area $core_area]
    odb::dbDatabase_destroy $db
}
# Print the rows, each against the stage before it
puts [format "%-18s %8s %8s %10s %10s %10s %10s" stage cells added "area um2" "added um2" "std+mac %" "std free %"]
set last_count ""
set last_area ""
foreach row $rows {
    lassign $row stage count area macro_area core_area
    if {$core_area <= 0 && [info exists floorplan_core]} {
        set core_area $floorplan_core
    }
    set added [expr {$last_count eq "" ? "" : $count - $last_count}]
    set added_area [expr {$last_area eq "" ? "" : [format %.1f [expr {$area - $last_area}]]}]
    set share [expr {$core_area > 0 ? [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]] : "-"}]
    set free [expr {$core_area > 0 ? [format %.1f [expr {100.0 * $area / ($core_area - $macro_area)}]] : "-"}]
    puts [format "%-18s %8d %8s %10.1f %10s %10s %10s" $stage $count $added $area $added_area $share $free]
    set last_count $count
    set last_area $area
}
if {$failures} {
    puts "stage_cells $design: FAIL ($failures)"
    exit 1
}
puts "stage_cells $design: done"
