# Functional ECO repair after routing
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
set reports $report_dir/$stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the routed ECO layout's extracted wires at each corner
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
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

proc pin_slew {pin} {
    set worst 0
    foreach edge {rise fall} {
        set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew $edge max])}]
    }
    return $worst
}

# Split the far loads off each net whose edge at a load comes within 5% of the limit of 320 ps (the kit's
# default_max_transition), behind a buffer beside the driver. The first route rebuilt whole nets that the patch
# had given one more pin, and some came out far longer and more resistive than before: one net of 33 loads went
# from 19.2 to 33.7 fF of wire and 348 ps at its east loads, from a BUFx12f. Resizing the driver would change a
# signed-off cell, so the loads move to a new net instead.
set slew_limit 320e-12
set split_limit [expr {0.95 * $slew_limit}]
set far_limit [expr {0.7 * $slew_limit}]
set split_cell BUFx4_ASAP7_75t_L
set split 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads {}
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [pin_slew $pin]
            lappend loads $pin $slew
            set worst [expr {max($worst, $slew)}]
        }
    }
    if {$driver eq "" || $worst <= $split_limit || [[$driver getMaster] isBlock]
        || [string match TIE* [[$driver getMaster] getName]]} {
        continue
    }
    set far {}
    foreach {pin slew} $loads {
        if {$slew > $far_limit} {
            lappend far $pin
        }
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $split_cell -load_pins $far \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_split_$split -net_name eco_splitnet_$split
    utl::info FLW 240 [format "split %d of %d loads off %s, whose worst edge is %.1f ps" [llength $far] \
        [expr {[llength $loads] / 2}] [$net getName] [expr {$worst * 1e12}]]
    incr split
}
utl::info FLW 241 "split the far loads off $split nets"

# Repair hold on the extracted wires with delay cells in front of each endpoint within the margin. The first route
# moved wires that it was not asked to move, the core clock's trunk among them, and that cost bank 3's write-queue
# scan inputs 3 ps of hold at FF. repair_timing is not used here: with the signed-off cells held it reached for the
# scan input ports' own nets (RSZ-3009) and stopped. An endpoint without 20 ps of setup to spare per cell is left
# to the report.
#
# Paths from input ports are left to sign-off. Their budgets count from the mean register clock arrival, which this
# session, with both corners loaded, reads wrongly: it put a delay cell on the scan input into
# u_release_queue.inflight[114] for a hold miss of 0.5 ps that sign-off, one corner a session, does not see, and
# sign-off then read -2.7 ps of setup on that path at SS.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set delayed 0
proc delay_endpoints {} {
    global block dbu buffer_cell delayed hold_margin setup_margin
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 \
        -endpoint_path_count 1] {
        if {[[get_property $path startpoint] is_top_level_port]} {
            continue
        }
        lappend endpoints [get_property $path endpoint]
    }
    foreach pin $endpoints {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set step 0
        while {$step < 4 && [get_property $pin slack_min] < $hold_margin
            && [get_property $pin slack_max] > $setup_margin + 20} {
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_delay_$delayed -net_name eco_delaynet_$delayed
            incr delayed
            incr step
        }
        utl::info FLW 242 [format "%s: hold %.1f ps after %d delay cells" [get_full_name $pin] \
            [get_property $pin slack_min] $step]
    }
}

# Delay the endpoints in the functional mode first, and then in the shift mode
delay_endpoints
read_constraints $::env(SHIFT_SDC)
delay_endpoints
read_constraints $::env(SDC)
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
        utl::warn FLW 243 "[$inst getName] moved from $location to [$inst getLocation]"
    }
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}

# Rip up the wires of every net that the repairs changed
set ripped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr ripped
    }
}
utl::info FLW 244 "routing $ripped changed nets"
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
    utl::error FLW 245 "[llength $unguided] nets have no global route guides: [join [lrange $unguided 0 19] {, }]"
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route the changed nets. A pin left without an access point (DRT-1231) stops the router on nets that were not
# touched, so in that case every wire is ripped up and routed again along the guides.
set drc_report $reports.drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    utl::warn FLW 246 "detailed route stopped ($message), routing every net again"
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
utl::info FLW 247 "$violations routing violations"

# Write the counts
set channel [open $reports.changes.txt w]
dict for {key value} $counts {
    puts $channel "cells $key $value"
}
puts $channel "nets rerouted $ripped"
puts $channel "nets with far loads split off $split"
puts $channel "delay cells on endpoints left by the hold repair $delayed"
close $channel

# Keep the routed database, so that a failing check below leaves something to inspect
save_stage ${stage}_routed

# Fill, check, stream and extract
source [file dirname [info script]]/final_layout.tcl
