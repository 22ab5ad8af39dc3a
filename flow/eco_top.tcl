# Top ECO on new block views
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
set reports $report_dir/$stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that the new abstract has the outline and pin shapes of the block in the layout
proc lef_pins {lef} {
    set channel [open $lef]
    set pins {}
    set pin ""
    set layer ""
    set size ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set size [format "%.3f %.3f" $width $height]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            lappend pins [format "%s %s %.3f %.3f %.3f %.3f" $pin $layer $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    return [list $size [lsort $pins]]
}
foreach lef $::env(BLOCK_LEFS) {
    lassign [lef_pins $lef] size pins
    set name [file rootname [file tail $lef]]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 230 "the layout holds no block $name"
    }
    set layout_pins {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layout_pins [format "%s %s %.3f %.3f %.3f %.3f" [$mterm getName] [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    set layout_size [format "%.3f %.3f" [expr {[$master getWidth] / double($dbu)}] \
        [expr {[$master getHeight] / double($dbu)}]]
    if {$size ne $layout_size || $pins ne [lsort $layout_pins]} {
        utl::error FLW 231 "$lef differs from block $name in the layout in its outline or pin shapes"
    }
    utl::info FLW 232 "$lef has the outline and [llength $pins] pin shapes of block $name in the layout"
}

# Read the signed-off layout's extracted wires at each corner
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# Find the logic that the blocks' changed outputs drive, up to the registers, macros and ports
set changed_pins {}
set cone {}
set cone_nets {}
set pending {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $::env(ECO_BLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend changed_pins [get_pins [$inst getName]/$pin]
            lappend pending [$iterm getNet]
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $cone_nets [$net getName]]} {
        continue
    }
    dict set cone_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
            || [dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
utl::info FLW 233 "[llength $changed_pins] changed block pins drive [dict size $cone] cells before the first registers"

# Time the changed arcs at both corners
proc worst_through {pins side corner} {
    set paths [find_timing_paths -through $pins -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        utl::error FLW 234 "no $side path through the changed block pins at $corner"
    }
    return [get_property [lindex $paths 0] slack]
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_slack [worst_through $changed_pins max ss]
set hold_slack [expr {min([worst_through $changed_pins min ff], [worst_through $changed_pins min ss])}]
utl::info FLW 235 [format "through the changed block pins: setup %.1f ps at SS, hold %.1f ps" \
    $setup_slack $hold_slack]

# Repair only the cells and nets that the changed pins drive, when their paths need it
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set changed 0
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    remove_fillers
    proc net_signature {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        return [lsort $pins]
    }
    set nets_before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets_before [$net getName] [net_signature $net]
        }
    }
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $cone [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $cone_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization 90 -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
        -max_utilization 90
    foreach object $held {
        $object setDoNotTouch 0
    }

    # Place the new and resized cells around the others, which stay where they are
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Rip up and route the changed nets
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    global_route -end_incremental
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    detailed_route -output_drc $reports.drc.rpt -verbose 1
}
utl::info FLW 236 "routed $changed changed nets"

# Count the routing violations and the changed cells
set violations 0
if {[file exists $reports.drc.rpt]} {
    set channel [open $reports.drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
}
set counts {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {[[$inst getMaster] getName] ne $master} {
        dict incr counts resized
    }
    if {[$inst getLocation] ne $location} {
        dict incr counts moved
    }
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
set channel [open $reports.changes.txt w]
dict for {key value} $counts {
    puts $channel "cells $key $value"
}
puts $channel "nets rerouted $changed"
puts $channel [format "changed block pins setup %.1f ps at SS, hold %.1f ps before repair" \
    $setup_slack $hold_slack]
close $channel

# Fill, check, stream and extract
source [file dirname [info script]]/final_layout.tcl
