# Functional ECO placement and routing
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
set reports $report_dir/$stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the patch's new cells and changed nets
set added {}
set added_nets {}
set patched_nets {}
set channel [open $::env(ECO_REPORT)]
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        added_cell {
            dict set added [lindex $line 1] 1
        }
        added_net {
            dict set added_nets [lindex $line 1] 1
            dict set patched_nets [lindex $line 1] 1
        }
        changed_net {
            dict set patched_nets [lindex $line 1] 1
        }
    }
}
close $channel

# Read the signed-off layout's extracted wires. Until they are routed, the changed nets keep their old wires without
# the new pins, and the new nets have none.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
remove_fillers

# Record each net's pins with their cells and places, to find the nets that the repairs touch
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
set cells_before {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

# Take one pin off each net that the patch changed, and put it back once the incremental session has started.
# The global router reroutes a net at the end of the session only if its pins moved from where they stood when the
# session started, so a net patched in an earlier session whose cells stay in their GCells would keep no guides
# (or, for an existing net, its old guides) and be left without wires.
set lifted {}
foreach name [dict keys $patched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    lappend lifted $iterm $net
}

global_route -start_incremental

foreach {iterm net} $lifted {
    $iterm connect $net
}
utl::info FLW 228 "marked [expr {[llength $lifted] / 2}] patched nets for global routing"

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffer the new branches off every existing net whose old loads are within the margin of setup. The buffer sits
# beside the driver, so the existing paths keep their wire and see one small pin more.
set isolate_slack $::env(ECO_ISOLATE_SLACK)
set isolated 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $added_nets [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![dict exists $cells_before [[$driver getInst] getName]]} {
        continue
    }
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $cells_before [[$iterm getInst] getName]]} {
            lappend new_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $new_loads]} {
        continue
    }
    set old_slack 1e6
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $cells_before [[$iterm getInst] getName]]} {
            set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
            if {[string is double -strict $slack]} {
                set old_slack [expr {min($old_slack, $slack)}]
            }
        }
    }
    if {$old_slack > $isolate_slack} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -load_pins $new_loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_isolate_$isolated -net_name eco_isolatenet_$isolated
    utl::info FLW 220 [format "buffered %d new loads off %s, whose old loads have %.1f ps of setup slack" \
        [llength $new_loads] [$net getName] $old_slack]
    incr isolated
}
utl::info FLW 221 "buffered the new loads off $isolated nets"

# Give each new pin on an existing net that misses hold a buffer of its own, so that the hold repair below, which
# holds the existing nets, can delay it
set hold_margin 10.0
set delayed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $added_nets [$net getName]]
            || [$net getSigType] ne "SIGNAL" || [string match eco_isolatenet_* [$net getName]]} {
            continue
        }
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack >= $hold_margin} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_hold_$delayed -net_name eco_holdnet_$delayed
        utl::info FLW 226 [format "buffered %s off %s for %.1f ps of hold" [get_full_name $pin] [$net getName] $slack]
        incr delayed
    }
}

# Repair slew, setup and hold on the new logic alone: every existing cell and every existing net that still drives
# an existing pin is held. Hold is repaired in the functional mode first and then in the shift mode, as in the
# flow's own timing rounds.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set old_pins [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[dict exists $cells_before [[$iterm getInst] getName]]} {
            incr old_pins
        }
    }
    if {$old_pins > 1} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
set setup_margin $::env(ECO_SETUP_MARGIN)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -max_utilization 90 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -setup_margin $setup_margin -max_utilization 90
read_constraints $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_utilization 90
read_constraints $::env(SDC)
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
report_worst_slack -max
report_worst_slack -min

# Place the new cells around the others, which stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells added, removed, resized and moved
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
        utl::warn FLW 222 "[$inst getName] moved from $location to [$inst getLocation]"
    }
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}

# Rip up the wires of every net that the patch or the repairs changed
set ripped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $patched_nets $name] || ![dict exists $nets_before $name]
        || [dict get $nets_before $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr ripped
    }
}
utl::info FLW 223 "routing $ripped changed nets"
global_route -end_incremental

# Stop here if any routable net has no guides, since the detailed router would leave it without wires
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    save_stage ${stage}_unguided
    utl::error FLW 229 "[llength $unguided] nets have no global route guides: [join [lrange $unguided 0 19] {, }]"
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route the changed nets. A pin left without an access point (DRT-1231) stops the router on nets that were not
# touched, so in that case every wire is ripped up and routed again along the guides.
set drc_report $reports.drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    utl::warn FLW 224 "detailed route stopped ($message), routing every net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $drc_report -verbose 1
}
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
}
utl::info FLW 225 "$violations routing violations"

# Write the counts
set channel [open $reports.changes.txt w]
dict for {key value} $counts {
    puts $channel "cells $key $value"
}
puts $channel "nets rerouted $ripped"
puts $channel "new loads buffered off existing nets for setup $isolated"
puts $channel "new pins buffered off existing nets for hold $delayed"
close $channel

# Keep the routed database, so that a failing check below leaves something to inspect
save_stage ${stage}_routed

# Fill, check, stream and extract
source [file dirname [info script]]/final_layout.tcl
