# Top ECO on new block views
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

# Check that each new abstract has the outline and pin shapes of the signed-off block's abstract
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
    if {$size eq "" || ![llength $pins]} {
        utl::error FLW 230 "$lef gives no outline or no pin shapes"
    }
    return [list $size [lsort $pins]]
}
foreach lef $::env(BLOCK_LEFS) frozen_lef $::env(FROZEN_BLOCK_LEFS) {
    if {[lef_pins $lef] ne [lef_pins $frozen_lef]} {
        utl::error FLW 231 "$lef differs from the signed-off $frozen_lef in its outline or pin shapes"
    }
    utl::info FLW 232 "$lef has the outline and [llength [lindex [lef_pins $lef] 1]] pin shapes of $frozen_lef"
}

# Open the signed-off layout from its DEF on the new block abstracts, so that the database's block masters carry
# the new obstructions. The signed-off database holds the frozen abstracts, which a master swap cannot replace
# under the same name.
read_physical_views
read_def $::env(ECO_INPUT_DEF)

# A DEF carries no global connection rules, so give the top's again, for the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage $::env(ECO_STAGE)
set reports $report_dir/$stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Find the changed pins' nets whose edge at a load comes within 5% of the kit's 320 ps limit. A slice drives its
# error output from an INVx1, and across the top's wire to the error tree that edge reached 479 ps at SS.
proc pin_slew {pin} {
    set worst 0
    foreach edge {rise fall} {
        set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew $edge max])}]
    }
    return $worst
}
set slew_limit [expr {0.95 * 320e-12}]
set slow_nets {}
foreach net [dict values $cone_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            set slew [pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            if {$slew > $slew_limit} {
                dict set slow_nets [$net getName] $net
                utl::info FLW 237 [format "%s: %.1f ps at %s" [$net getName] [expr {$slew * 1e12}] \
                    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}

# Repair only the cells and nets that the changed pins drive, when their paths or edges need it
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set changed 0
set timing_repair [expr {$setup_slack < $setup_margin || $hold_slack < $hold_margin}]
if {$timing_repair || [dict size $slow_nets]} {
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

    # Drive each slow net's loads from a buffer at the block pin, since the block's own driver is signed off
    set buffered 0
    dict for {name net} $slow_nets {
        set loads {}
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$driver eq "NULL"} {
            utl::error FLW 238 "$name has no driver"
        }
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_slew_$buffered -net_name eco_slewnet_$buffered
        incr buffered
    }
    utl::info FLW 239 "buffered $buffered slow nets"

    if {$timing_repair} {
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
# Fill is taken out before the repair and placed again after it, so a fill cell is no removed cell
set fill_removed 0
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        if {[regexp {^(DECAP|FILLER)} [lindex [dict get $cells_before $name] 0]]} {
            incr fill_removed
        } else {
            dict incr counts removed
        }
    }
}
set channel [open $reports.changes.txt w]
dict for {key value} $counts {
    puts $channel "cells $key $value"
}
puts $channel "nets rerouted $changed"
puts $channel "fill cells taken out for the repair $fill_removed"
puts $channel [format "changed block pins setup %.1f ps at SS, hold %.1f ps before repair" \
    $setup_slack $hold_slack]
close $channel

# Fill, check, stream and extract
source [file dirname [info script]]/final_layout.tcl
