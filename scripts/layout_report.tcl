# Layout figures against the floorplan targets

# Bars from the requirements, section Targets (Vt mix, Floorplan), and the specification, section Floorplan
# An environment variable of the same name replaces a bar. The floorplan's 52% is held to 1 point, since the
# floorplan stage rounds the core up to the site and row grid. The routed bound of 65% is derived in the
# specification from the placement density and the parity ECO's cells.
set bars {
    SLVT_MAX_PCT 35.0
    UTILIZATION_PCT 52.0
    FLOORPLAN_TOLERANCE_PCT 1.0
    ROUTED_UTILIZATION_MAX_PCT 65.0
    CHANNEL_MAX_UM 12.0
}
foreach name [dict keys $bars] {
    if {[info exists ::env($name)]} {
        dict set bars $name $::env($name)
    }
}

# Select the level
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "rop_slice"}]
set expected_macros [dict create rop_slice 5 rop_top 8]
if {![dict exists $expected_macros $design]} {
    puts "FAIL: DESIGN is $design, not rop_slice or rop_top"
    exit 1
}
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$design/7_eco.odb"}]

# Read the database
puts "Reading $db_file for $design"
if {![file exists $db_file]} {
    puts "FAIL: $db_file does not exist"
    exit 1
}
if {[catch {read_db $db_file} message]} {
    puts "FAIL: cannot read $db_file: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set rows {}

# Collect a table row and its verdict
proc record {figure value bar ok} {
    global rows failures
    set verdict [expr {$ok eq "" ? "" : ($ok ? "ok" : "FAIL")}]
    lappend rows [list $figure $value $bar $verdict]
    if {$ok ne "" && !$ok} {
        lappend failures "$figure is $value, bar $bar"
    }
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc um2 {value} {
    global dbu
    return [expr {$value / double($dbu) / double($dbu)}]
}

if {[$block getName] ne $design} {
    lappend failures "the database holds [$block getName], not $design"
}

# Measure the outlines
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
record "die (um)" [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]] "" ""
record "core (um)" [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]] "" ""
if {$core_area <= 0} {
    lappend failures "the core has no area, so the database is not floorplanned"
}

# Sort the instances into macros, taps, fill and standard cells
puts "Sorting [llength [$block getInsts]] instances"
set macros {}
set area [dict create standard 0.0 tap 0.0 fill 0.0 macro 0.0]
set count [dict create standard 0 tap 0 fill 0 macro 0]
set flavour_count [dict create SL 0 L 0 R 0 other 0]
set flavour_area [dict create SL 0.0 L 0.0 R 0.0 other 0.0]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_area [expr {double([$master getWidth]) * [$master getHeight]}]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
        lappend macros $inst
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind tap
    } elseif {$type eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind standard
        set flavour other
        regexp {_(SL|L|R)$} [$master getName] -> flavour
        dict incr flavour_count $flavour
        dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + $master_area}]
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $master_area}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    lappend failures "$unplaced instances are not placed"
}

# Check the macro count
set macro_count [llength $macros]
record "macros" $macro_count "= [dict get $expected_macros $design]" [expr {$macro_count == [dict get $expected_macros $design]}]

# Measure the utilization, with the macro area taken inside the core only
set macro_core_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
        set macro_core_area [expr {$macro_core_area + double($width) * $height}]
    }
}
set free_area [expr {$core_area - $macro_core_area}]
foreach kind {standard tap fill macro} {
    record "$kind cells (count, um2)" [format "%d, %.1f" [dict get $count $kind] [um2 [dict get $area $kind]]] "" ""
}
if {$free_area > 0 && [dict get $count standard] > 0} {
    set standard_share [expr {100.0 * [dict get $area standard] / $free_area}]
    set tap_share [expr {100.0 * ([dict get $area standard] + [dict get $area tap]) / $free_area}]
    set plan_share [expr {100.0 * ([dict get $area standard] + $macro_core_area) / $core_area}]
    record "standard / (core - macros)" [format "%.1f%%" $standard_share] "" ""
    record "standard + taps / (core - macros)" [format "%.1f%%" $tap_share] "" ""

    # Hold the routed slice under the bound that leaves the ECO and routing their room
    if {$design eq "rop_slice"} {
        set limit [dict get $bars ROUTED_UTILIZATION_MAX_PCT]
        record "standard + macros / core, routed" [format "%.1f%%" $plan_share] "<= ${limit}%" \
            [expr {$plan_share <= $limit}]
    } else {
        record "standard + macros / core" [format "%.1f%%" $plan_share] "" ""
    }
} else {
    lappend failures "no standard cells or no free core area, so the utilization cannot be measured"
}

# Measure the floorplan's utilization: the scan netlist's standard cells and the macros over the core
if {$design eq "rop_slice"} {
    set scan_file [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/rop_slice/1_scan.odb"}]
    puts "Reading $scan_file for the floorplan's utilization"
    set scan_db [odb::dbDatabase_create]
    if {![file exists $scan_file]} {
        lappend failures "the scan netlist $scan_file does not exist, so the floorplan's utilization cannot be measured"
    } elseif {[catch {odb::read_db $scan_db $scan_file} message] || [$scan_db getChip] eq "NULL"} {
        lappend failures "cannot read the scan netlist $scan_file"
    } else {
        set scan_block [[$scan_db getChip] getBlock]
        set scan_cells 0
        set scan_area 0.0
        set scan_macro_area 0.0
        foreach inst [$scan_block getInsts] {
            set master [$inst getMaster]
            set master_area [expr {double([$master getWidth]) * [$master getHeight]}]
            if {[$master isBlock]} {
                set scan_macro_area [expr {$scan_macro_area + $master_area}]
            } else {
                incr scan_cells
                set scan_area [expr {$scan_area + $master_area}]
            }
        }
        if {[$scan_block getName] ne $design || $scan_cells == 0} {
            lappend failures "$scan_file holds [$scan_block getName] with $scan_cells standard cells"
        } elseif {abs($scan_macro_area - [dict get $area macro]) > 1} {
            lappend failures "the scan netlist's macros cover [format %.1f [um2 $scan_macro_area]] um2, the layout's [format %.1f [um2 [dict get $area macro]]]"
        } elseif {$core_area > 0} {
            set floorplan_share [expr {100.0 * ($scan_area + $scan_macro_area) / $core_area}]
            set target [dict get $bars UTILIZATION_PCT]
            set tolerance [dict get $bars FLOORPLAN_TOLERANCE_PCT]
            record "scan netlist cells (count, um2)" [format "%d, %.1f" $scan_cells [um2 $scan_area]] "" ""
            record "standard + macros / core, floorplan" [format "%.1f%%" $floorplan_share] "${target}% +/- $tolerance" \
                [expr {abs($floorplan_share - $target) <= $tolerance}]
        }
    }
}

# Measure the threshold-voltage mix of the standard cells
set total_count [dict get $count standard]
set total_area [dict get $area standard]
if {$total_count > 0} {
    foreach flavour {SL L R} {
        set count_share [expr {100.0 * [dict get $flavour_count $flavour] / $total_count}]
        set area_share [expr {100.0 * [dict get $flavour_area $flavour] / $total_area}]
        if {$flavour eq "SL"} {
            set limit [dict get $bars SLVT_MAX_PCT]
            record "_SL share by count" [format "%.1f%%" $count_share] "<= ${limit}%" [expr {$count_share <= $limit}]
        } else {
            record "_$flavour share by count" [format "%.1f%%" $count_share] "" ""
        }
        record "_$flavour share by area" [format "%.1f%%" $area_share] "" ""
    }
    if {[dict get $flavour_count other]} {
        lappend failures "[dict get $flavour_count other] standard cells have no _SL, _L or _R flavour"
    }
}

# Measure channels only on placed macros in a floorplanned core
set unplaced_macros 0
foreach inst $macros {
    if {![$inst isPlaced]} {
        incr unplaced_macros
    }
}
if {$unplaced_macros || $core_area <= 0} {
    lappend failures "the channels cannot be measured, with $unplaced_macros macros unplaced and [format %.1f [um2 $core_area]] um2 of core"
    set measured_macros {}
} else {
    set measured_macros $macros
}

# Find each macro's nearest facing neighbour to the east and to the north
# Abutted macros (no gap) form no channel and are counted apart.
set horizontal {}
set vertical {}
set abutted 0
set edge_gaps {}
set flush 0
foreach inst $measured_macros {
    set box [$inst getBBox]
    set east ""
    set north ""
    set west ""
    set south ""
    foreach other $measured_macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            lappend failures "[$inst getName] overlaps [$other getName]"
            continue
        }
        if {$overlap_y > 0} {
            set gap [expr {[$other_box xMin] - [$box xMax]}]
            if {$gap >= 0 && ($east eq "" || $gap < $east)} {
                set east $gap
            }
            set gap [expr {[$box xMin] - [$other_box xMax]}]
            if {$gap >= 0 && ($west eq "" || $gap < $west)} {
                set west $gap
            }
        }
        if {$overlap_x > 0} {
            set gap [expr {[$other_box yMin] - [$box yMax]}]
            if {$gap >= 0 && ($north eq "" || $gap < $north)} {
                set north $gap
            }
            set gap [expr {[$box yMin] - [$other_box yMax]}]
            if {$gap >= 0 && ($south eq "" || $gap < $south)} {
                set south $gap
            }
        }
    }
    foreach {gap channels} [list $east horizontal $north vertical] {
        if {$gap eq ""} {
            continue
        }
        if {$gap == 0} {
            incr abutted
        } else {
            lappend $channels [um $gap]
        }
    }

    # Measure the gap to each core edge that no other macro hides
    set edges [dict create \
        west [list $west [expr {[$box xMin] - [$core xMin]}]] \
        east [list $east [expr {[$core xMax] - [$box xMax]}]] \
        south [list $south [expr {[$box yMin] - [$core yMin]}]] \
        north [list $north [expr {[$core yMax] - [$box yMax]}]]]
    dict for {side pair} $edges {
        lassign $pair neighbour gap
        if {$gap < 0} {
            lappend failures "[$inst getName] lies [format %.3f [um [expr {-$gap}]]] um outside the $side core edge"
        } elseif {$neighbour ne ""} {
            continue
        } elseif {$gap == 0} {
            incr flush
        } else {
            lappend edge_gaps [um $gap]
        }
    }
}

# Report the channels
proc span {values} {
    if {![llength $values]} {
        return "none"
    }
    return [format "%.3f to %.3f (%d)" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
if {[llength $measured_macros] > 1} {
    if {$design eq "rop_top"} {
        set limit [dict get $bars CHANNEL_MAX_UM]
        if {[llength $horizontal]} {
            record "channels between columns (um)" [span $horizontal] "<= $limit" \
                [expr {[tcl::mathfunc::max {*}$horizontal] <= $limit}]
        } elseif {!$abutted} {
            lappend failures "no two slices face each other across a column channel"
        }
    } else {
        record "channels east-west (um)" [span $horizontal] "" ""
    }
    record "channels north-south (um)" [span $vertical] "" ""
    record "abutted macro pairs" $abutted "" ""
}
if {[llength $measured_macros] > 0} {
    record "macro to core edge (um)" [span $edge_gaps] "" ""
    record "macro sides flush with the core" $flush "" ""
}

# Print the table
puts [format "%-36s %-28s %-18s %s" figure measured bar result]
foreach row $rows {
    puts [format "%-36s %-28s %-18s %s" {*}$row]
}
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "layout_report $design: FAIL ([llength $failures])"
    exit 1
}
puts "layout_report $design: PASS"
