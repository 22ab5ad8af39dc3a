# Functional ECO netlist patch
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# Read the cones
set targets {}
set sources {}
set cells {}
set channel [open $::env(ECO_CONE)]
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        target {
            lappend targets [lrange $line 1 end]
        }
        source {
            dict set sources [lindex $line 1] [lrange $line 2 end]
        }
        cell {
            dict set cells [lindex $line 1] [lrange $line 2 end]
        }
    }
}
close $channel

# Join each buffer's output to its input, since the repair below buffers the new nets as their layout needs
set alias {}
dict for {name cell} $cells {
    lassign $cell master pins
    if {[regexp {^(BUF|HB)} $master]} {
        dict set alias [dict get $pins Y] [dict get $pins A]
        dict unset cells $name
    }
}
proc resolve {net} {
    global alias
    while {[dict exists $alias $net]} {
        set net [dict get $alias $net]
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc bterm_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the layout net and place of each source. A macro output that nothing read gets a net of its own.
set source_net {}
set source_point {}
dict for {net source} $sources {
    lassign $source kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 210 "source port $name is not in the layout"
        }
        dict set source_net $net [$bterm getNet]
        dict set source_point $net [bterm_point $bterm]
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 211 "source $name/$pin is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set new_net [odb::dbNet_create $block [regsub -all {[][\\]+} "eco_${name}_$pin" _]]
        $iterm connect $new_net
        puts $report [list added_net [$new_net getName]]
    }
    dict set source_net $net [$iterm getNet]
    dict set source_point $net [pin_point $iterm]
}

# Create the new cells. Registers keep their names and become scan flops of the flow's type.
set created {}
set new_nets {}
set boundary {}
dict for {name cell} $cells {
    lassign $cell master pins
    set inst_name [expr {[regexp {^(SDF|DFF)} $master] ? $name : "eco_$name"}]
    if {$master eq $plain_flop} {
        set master $scan_flop
    } elseif {[regexp {^(DFF|DHL|DLL|ICG)} $master]} {
        utl::error FLW 212 "$name is a $master, which has no scan twin"
    }
    if {[$block findInst $inst_name] ne "NULL"} {
        utl::error FLW 213 "the layout already holds a cell named $inst_name"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
    dict set created $inst_name $inst
    puts $report [list added_cell $inst_name $master]
    foreach {pin net} $pins {
        set net [resolve $net]
        set iterm [$inst findITerm $pin]
        if {[dict exists $source_net $net]} {
            dict lappend boundary $net $iterm
            continue
        }
        if {![dict exists $new_nets $net]} {
            set new_name eco_$net
            foreach target $targets {
                if {[lindex $target 0] eq "port" && [resolve [lindex $target 2]] eq $net
                    && [$block findNet [lindex $target 1]] eq "NULL"} {
                    set new_name [lindex $target 1]
                }
            }
            dict set new_nets $net [odb::dbNet_create $block $new_name]
            puts $report [list added_net [[dict get $new_nets $net] getName]]
        }
        $iterm connect [dict get $new_nets $net]
    }
}

# Move each target from its old driver to the new logic
set changed {}
set old_nets {}
foreach target $targets {
    set net [resolve [lindex $target end]]
    if {[dict exists $new_nets $net]} {
        set new_net [dict get $new_nets $net]
    } else {
        set new_net [dict get $source_net $net]
    }
    if {[lindex $target 0] eq "port"} {
        set term [$block findBTerm [lindex $target 1]]

        # Keep an output port's buffer in its place and move its input instead
        set port_net [$term getNet]
        set port_driver [expr {$port_net eq "NULL" ? "" : [net_driver $port_net]}]
        if {$port_driver ne "" && [llength [$port_net getITerms]] == 1
            && [regexp {^(BUF|HB)} [[[$port_driver getInst] getMaster] getName]]} {
            set term [[$port_driver getInst] findITerm A]
            utl::info FLW 219 "[lindex $target 1] keeps its buffer [[$port_driver getInst] getName]"
        }
    } else {
        set term [[$block findInst [lindex $target 1]] findITerm [lindex $target 2]]
    }
    set old_net [$term getNet]
    if {$old_net ne "NULL"} {
        $term disconnect
        lappend old_nets $old_net
        dict set changed [$old_net getName] 1
    }
    $term connect $new_net
    dict set changed [$new_net getName] 1
    utl::info FLW 214 "[lindex $target 1] [lindex $target 2] moved from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}]\
        to [$new_net getName]"
}

# Remove the logic that drove the targets alone before
set removed 0
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [$iterm getNet]
                dict set changed [[$iterm getNet] getName] 1
            }
        }
        puts $report [list removed_cell [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        incr removed
    }
    dict unset changed [$net getName]
    puts $report [list removed_net [$net getName]]
    odb::dbNet_destroy $net
}
utl::info FLW 215 "removed $removed cells that drove nothing any more"

# Place each new cell at the mean of the pins it connects, with sources and targets fixed, until it settles
set fixed {}
foreach {net iterms} $boundary {
    foreach iterm $iterms {
        dict lappend fixed [[$iterm getInst] getName] [dict get $source_point $net]
    }
}
foreach target $targets {
    set net [resolve [lindex $target end]]
    if {![dict exists $new_nets $net]} {
        continue
    }
    if {[lindex $target 0] eq "port"} {
        set point [bterm_point [$block findBTerm [lindex $target 1]]]
    } else {
        set point [pin_point [[$block findInst [lindex $target 1]] findITerm [lindex $target 2]]]
    }
    foreach iterm [[dict get $new_nets $net] getITerms] {
        dict lappend fixed [[$iterm getInst] getName] $point
    }
}
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name points} $fixed {
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
    }
}
set position {}
dict for {name inst} $created {
    dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 50} {incr pass} {
    dict for {name inst} $created {
        set points [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other ne $iterm && [dict exists $created $other_name]} {
                    lappend points [dict get $position $other_name]
                }
            }
        }
        if {[llength $points]} {
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
set core [$block getCoreArea]
dict for {name inst} $created {
    lassign [dict get $position $name] x y
    set master [$inst getMaster]
    set x [expr {min(max(round($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set position $name [list $x $y]
}

# Collect the nets that a net drives through buffers alone
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && $output ni $nets} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

# Return the net of a tree whose driver lies nearest to a point
proc nearest_net {nets point} {
    set best ""
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver ne ""} {
            set from [pin_point $driver]
        } elseif {[llength [$net getBTerms]]} {
            set from [bterm_point [lindex [$net getBTerms] 0]]
        } else {
            continue
        }
        set length [distance $from $point]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    return $best
}

# Connect each source to the new cells from the nearest net of its buffer tree. The clock port is left to the
# clock tree below. The sources named in ECO_ROOT_TAPS feed the new cells from their own output net, for paths to a
# port whose budget a buffer leaf would use up.
set root_taps [expr {[info exists ::env(ECO_ROOT_TAPS)] ? $::env(ECO_ROOT_TAPS) : {}}]
foreach name $root_taps {
    if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 209 "root tap $name is not in the layout"
    }
}
dict for {net iterms} $boundary {
    set tree [buffer_tree [dict get $source_net $net]]
    if {[lindex [dict get $sources $net] 0] eq "pin" && [lindex [dict get $sources $net] 1] in $root_taps} {
        set tree [list [dict get $source_net $net]]
    }
    foreach iterm $iterms {
        if {[dict get $sources $net] eq [list port $::env(ECO_CLOCK)]} {
            continue
        }
        set inst_name [[$iterm getInst] getName]
        set tap [nearest_net $tree [dict get $position $inst_name]]
        $iterm connect $tap
        dict set changed [$tap getName] 1
    }
}

# Clock each new register from the nearest leaf of the tree that is not gated: a net that drives register clock
# pins, driven by buffers alone from the clock port
set clock_port [$block findBTerm [lindex $::env(ECO_CLOCK) 0]]
set leaves {}
foreach net [buffer_tree [$clock_port getNet]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}
set scan_enable_tree [buffer_tree [[$block findBTerm scan_en] getNet]]
dict for {name inst} $created {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [nearest_net $leaves [dict get $position $name]]
    [$inst findITerm CLK] connect $leaf
    dict set changed [$leaf getName] 1
    set scan_enable [nearest_net $scan_enable_tree [dict get $position $name]]
    [$inst findITerm SE] connect $scan_enable
    dict set changed [$scan_enable getName] 1
    puts $report [list clock $name [$leaf getName] [[[net_driver $leaf] getInst] getName]]
    puts $report [list scan_enable $name [$scan_enable getName]]

    # Stitch the register into the chain link whose detour is shortest: it takes the scan input of a chain flop,
    # and that flop takes the register's output. Links that also carry a flop's data (a synchronizer or a run of
    # flops that move as one) are left alone.
    set best ""
    foreach other [$block getInsts] {
        if {![string match SDF* [[$other getMaster] getName]] || [dict exists $created [$other getName]]} {
            continue
        }
        set link [[$other findITerm SI] getNet]
        if {$link eq "NULL" || [llength [$link getBTerms]]} {
            continue
        }
        set driver [net_driver $link]
        if {$driver eq ""} {
            continue
        }
        set carries_data 0
        foreach iterm [$link getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                set carries_data 1
            }
        }
        if {$carries_data} {
            continue
        }
        set here [dict get $position $name]
        set from [pin_point $driver]
        set to [pin_point [$other findITerm SI]]
        set detour [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
        if {$best eq "" || $detour < $best_detour} {
            set best $other
            set best_detour $detour
        }
    }
    if {$best eq ""} {
        utl::warn FLW 216 "no chain link found for $name, so its scan input is tied low"
        puts $report [list unstitched $name "no chain link without data"]
        continue
    }
    set link [[$best findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $output
    dict set changed [$link getName] 1
    dict set changed [$output getName] 1
    utl::info FLW 217 [format "stitched %s ahead of %s, a detour of %.1f um" $name [$best getName] \
        [expr {$best_detour / double($dbu)}]]
    puts $report [list stitched $name [[[net_driver $link] getInst] getName] [$best getName] \
        [format %.1f [expr {$best_detour / double($dbu)}]]]
}

# Record the nets whose pins changed
foreach net [dict keys $changed] {
    if {[$block findNet $net] ne "NULL"} {
        puts $report [list changed_net $net]
    }
}
close $report
utl::info FLW 218 "added [dict size $created] cells and [dict size $new_nets] nets"
save_stage $::env(ECO_STAGE)
