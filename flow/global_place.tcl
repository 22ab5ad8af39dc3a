# Global placement and scan stitching
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Seed the register block's flops in the spine at the centre channel's mouth, and hold them there through global
# placement. Drawn by the bus pins at the south edge, the placer had spread the block and its counters along the
# south strip, so that the stall counter's carry chain crossed the die.
set seeded {}
if {$design eq "rop_top"} {
    set channel [open $report_dir/floorplan.txt]
    foreach line [split [read $channel] \n] {
        if {[llength $line] >= 2} {
            set size([lindex $line 0]) [lrange $line 1 end]
        }
    }
    close $channel
    lassign $size(slice_um) slice_width slice_height
    set spine_middle [expr {$size(south_margin_um) + $slice_height + $size(spine_um) / 2}]
    set centre_channel [expr {$size(west_strip_um) + $size(column_pitch_um) + $slice_width + $size(channel_um) / 2}]

    set register_block {^(u_ahb_regs|u_status_sync|u_counters)\.|^(stalls|fragments|waited)_(count|snapshot)\[|^(stall|control|status_set|status_init_done|id_rule_event|repeat_event)(\[|\$)}
    set flops {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [regexp $register_block $name]} {
            if {![regexp {\[(\d+)\]} $name -> bit]} {
                set bit 0
            }
            lappend flops [list $bit $name $inst]
        }
    }
    set flops [lsort -dictionary -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

    # Every third row of a band 24 um tall, at a pitch of 2.5 um
    set band_low [expr {round(($spine_middle - 12) * $dbu)}]
    set band_high [expr {round(($spine_middle + 12) * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $band_low && [$box yMax] <= $band_high && [$box xMin] < $centre_channel * $dbu
            && [$box xMax] > $centre_channel * $dbu} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set seed_rows {}
    foreach entry $rows index [lsearch -all $rows *] {
        if {$index % 3 == 1} {
            lappend seed_rows [lindex $entry 1]
        }
    }
    set per_row [expr {int(ceil(double([llength $flops]) / [llength $seed_rows]))}]
    set pitch [expr {round(2.5 * $dbu)}]
    set first_x [expr {round($centre_channel * $dbu - ($per_row - 1) * $pitch / 2.0)}]
    foreach entry $flops index [lsearch -all $flops *] {
        set row [lindex $seed_rows [expr {$index / $per_row}]]
        set site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set x [expr {$first_x + ($index % $per_row) * $pitch}]
        set x [expr {$origin_x + ($x - $origin_x) / $site_width * $site_width}]
        set inst [lindex $entry 2]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $origin_y
        $inst setPlacementStatus FIRM
        lappend seeded $inst
    }
    utl::info FLW 55 "seeded [llength $seeded] register block flops in [llength $seed_rows] rows at the centre channel"
}

# Place for timing and routability
global_placement -density 0.62 -timing_driven -routability_driven
foreach inst $seeded {
    $inst setPlacementStatus PLACED
}

# Trace a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
    for {set step 0} {$step < 100} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Find the flop that a flop feeds alone, directly or through buffers and inverters
proc only_follower {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [string match SDF* $master]} {
            return $inst
        }
        if {![string match INV* $master] && ![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm Y] getNet]
    }
    return ""
}

# Group the scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock eq ""} {
            utl::error FLW 50 "[$inst getName] has no clock from a port"
        }
        dict lappend flops $clock $inst
        dict set clock_of [$inst getName] $clock
    }
}

# Keep each flop that alone feeds another of its clock ahead of it in the chain, so that a synchronizer's first
# stage is never the end of a chain and feeds only its second stage
set follows {}
set followed {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set next [only_follower $inst]
    if {$next ne "" && $next ne $inst && [dict get $clock_of [$next getName]] eq [dict get $clock_of [$inst getName]]
        && ![dict exists $followed [$next getName]]} {
        dict set follows [$inst getName] $next
        dict set followed [$next getName] 1
    }
}

# Cut each clock's flops into runs that move as one, placed at their first flop
set runs {}
set in_run {}
foreach clock [dict keys $flops] {
    foreach inst [dict get $flops $clock] {
        if {[dict exists $followed [$inst getName]]} {
            continue
        }
        set run [list $inst]
        dict set in_run [$inst getName] 1
        while {[dict exists $follows [[lindex $run end] getName]]} {
            set next [dict get $follows [[lindex $run end] getName]]
            if {[dict exists $in_run [$next getName]]} {
                break
            }
            lappend run $next
            dict set in_run [$next getName] 1
        }
        lassign [[lindex $run 0] getLocation] x y
        dict lappend runs $clock [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $run]
    }
    # Flops on a loop of single followers have no head: take them one at a time
    foreach inst [dict get $flops $clock] {
        if {![dict exists $in_run [$inst getName]]} {
            dict set in_run [$inst getName] 1
            lassign [$inst getLocation] x y
            dict lappend runs $clock [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [list $inst]]
        }
    }
}

# Order runs in a serpentine over bands of ten rows, away from the scan pins and back
set band 2.7
proc serpentine {runs outward} {
    global band
    set bands {}
    foreach run $runs {
        set key [expr {int(floor([lindex $run 1] / $band))}]
        dict lappend bands $key $run
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$outward} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Stitch each clock's chains by location: split its runs into stripes of equal flop count from west to east, and
# in each stripe run down its west half and back up its east half to the scan pins
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]
set report [open $report_dir/scan_chains.txt w]
foreach {clock ports} $::env(SCAN_CHAINS) {
    if {![dict exists $runs $clock]} {
        utl::error FLW 51 "no scan flop is clocked from $clock"
    }
    set sorted [lsort -real -index 0 [dict get $runs $clock]]
    set total 0
    foreach run $sorted {
        incr total [llength [lindex $run 2]]
    }
    set chain_count [llength $ports]
    set taken 0
    set start 0
    foreach port $ports index [lsearch -all $ports *] {
        set stripe {}
        set share [expr {double($total) * ($index + 1) / $chain_count}]
        while {$start < [llength $sorted] && ($taken < $share || $index == $chain_count - 1)} {
            set run [lindex $sorted $start]
            lappend stripe $run
            incr taken [llength [lindex $run 2]]
            incr start
        }
        set half [expr {[llength $stripe] / 2}]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 52 "no scan port $port"
        }
        set from_north [expr {[[$scan_in getBBox] yMin] / double($dbu) > $die_middle}]
        set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $from_north] \
                       [serpentine [lrange $stripe $half end] [expr {!$from_north}]]]

        # Connect scan_in, each flop's SI from the previous QN, and the last QN to scan_out
        set previous [$scan_in getNet]
        set length 0
        set count 0
        set last_x ""
        foreach run $order {
            foreach inst [lindex $run 2] {
                [$inst findITerm SI] connect $previous
                set output [$inst findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                }
                set previous [$output getNet]
                lassign [$inst getLocation] x y
                if {$last_x ne ""} {
                    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
                }
                set last_x $x
                set last_y $y
                incr count
            }
        }
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
            set loads 0
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie_net
            }
        }
        puts $report [format "chain %s clock %s flops %d length_um %.0f" $port $clock $count [expr {$length / double($dbu)}]]
        utl::info FLW 53 [format "scan chain %s on %s: %d flops, %.0f um between flops" $port $clock $count \
            [expr {$length / double($dbu)}]]
    }
}
close $report

save_stage 3_1_place_gp
