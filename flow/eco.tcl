# Timing ECO on the finished layout
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
open_stage $build_dir/$input.odb
set reports $report_dir/$stage
set block [ord::get_db_block]

# Read the input stage's extracted wires at each corner
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$input.spef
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

# At the top, give each register whose clock pin lies more than 60 um from its clock net's driver a buffer of its
# own beside it. The core reset synchronizer's first stage sits at the south edge beside rst_n, and the tree
# clocked it straight from a level-4 net in the spine, 120 um away, at a 154 ps edge at TT (run 27).
if {$design eq "rop_top"} {
    set far_limit [expr {60 * [$block getDbUnitsPerMicron]}]
    set far 0
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {[[$inst getMaster] isBlock] || $net eq "NULL"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkfar_$far -net_name clkfarnet_$far
            [$iterm getNet] setSigType CLOCK
            utl::info FLW 107 [format "buffered the clock pin of %s, %.1f um from %s" [$inst getName] \
                [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$driver getName]]
            incr far
        }
    }
    utl::info FLW 108 "buffered $far far register clock pins"
}

# Upsize each clock buffer whose sinks see an edge slower than 58 ps at SS. Clock edges here run about 5% slower at
# SS than at TT, where the limit of 60 ps is read. A leaf buffer at the largest size whose registers lie more than
# 5 um from it on average is moved to their centre instead: the leaf of one of bank 3's write-queue slot gates sat
# 17 um west of its 15 registers, which saw 66.4 ps at TT from a BUFx16f through the wire alone (its own output
# edge was 7.9 ps).
# In the last round no later round checks what a clock edit does once routed, so there it acts only on edges near the
# limit: run 31's first round at the top upsized 9 clock buffers and buffered one far clock pin, and once routed,
# hold at FF read -32.4 ps with 11 endpoints missing (+9.1 ps before the round), which the second round mended with
# 195 hold buffers at a cost of 9.8 ps of setup on its estimated wires.
set last_round [expr {$stage eq "7_eco"}]
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew_limit [expr {$last_round ? 62e-12 : 58e-12}]
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
sta::worst_slack_cmd max
set upsized 0
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set worst 0
    set leaf 1
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            foreach edge {rise fall} {
                set slew [[lindex [$pin vertices] 0] slew $edge max]
                set worst [expr {max($worst, $slew)}]
            }
            if {![dict exists $register_clock_pins $iterm]} {
                set leaf 0
            }
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    if {$driver eq "" || $worst <= $clock_slew_limit} {
        continue
    }
    set size [lsearch $clock_sizes [[$driver getMaster] getName]]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
        replace_cell [$driver getName] [lindex $clock_sizes [expr {$size + 1}]]
        incr upsized
        utl::info FLW 101 [format "upsized %s for a %.1f ps edge on %s" [$driver getName] [expr {$worst * 1e12}] \
            [$net getName]]
        continue
    }
    set dbu [$block getDbUnitsPerMicron]
    if {$size >= 0 && $leaf && $loads} {
        set centre_x [expr {round($sum_x / $loads)}]
        set centre_y [expr {round($sum_y / $loads)}]
        lassign [$driver getLocation] x y
        set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
        if {$distance > 5} {
            set master [$driver getMaster]
            $driver setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
            incr moved
            utl::info FLW 110 [format "moved %s %.1f um to the centre of its registers for a %.1f ps edge on %s" \
                [$driver getName] $distance [expr {$worst * 1e12}] [$net getName]]
            continue
        }
    }
    utl::warn FLW 100 [format "clock net %s has a %.1f ps edge and a driver that cannot grow" [$net getName] \
        [expr {$worst * 1e12}]]
}
utl::info FLW 111 "moved $moved leaf clock buffers"
utl::info FLW 102 "upsized $upsized clock buffers"

# Repair slew, setup and hold on the extracted wires. Hold is repaired in the functional mode first, where setup
# guards each hold buffer, and then in the shift mode with a smaller margin, since the shift mode's 10 ns period
# guards no functional setup. With the shift repair first at 10 ps, its first round on the slice buffered the scan
# input path into u_release_queue.lane_index[28] (8.3 ps of hold), and the slice's one setup miss at sign-off in
# run 26 was a scan input path of that kind (scan_in[0] into its first flop, -21.2 ps). Each mode's constraints
# are read over the other's, so the shift mode's case analysis stays once it is read. The functional hold repair
# keeps the setup repair's margin: with none, the slice's second round put a hold buffer on the trunk of the scan
# enable's tree, and three clock gates' test enables missed setup by up to 6.5 ps at sign-off. The setup repair
# removes no buffers: on the slice's second round, with the buffers that drive long nets below in place, its
# buffer removal stopped the session with a segmentation fault (Resizer::stitchTrees).
#
# The last round repairs setup to a margin of 25 ps, and again after the hold repairs: its changed nets are routed
# with no round after it, and in run 29 the slice's second round measured -9.8 ps once routed where it had repaired
# to +11.4 ps on estimated wires; at the top in run 31 the hold repair took the estimate from +12.1 to +2.3 ps, and
# the routed round measured -13.1 ps.
#
# A repair that stops on a net whose global route misses some of its pins (RSZ-0074) runs again on wires estimated
# from the placement, which need no global route, with the extracted wires read again for the nets that they still
# match. In run 32 the slice's second round stopped so in its setup repair, on a net that the first round's gate
# cloning had made; on placement-estimated wires alone it then measured -8.1 ps of setup and -16.0 ps of hold once
# routed, and with the extracted wires read again (a trial at 4 threads) -2.5 and -2.3 ps.
proc repair_step {args} {
    global build_dir input
    if {[catch {{*}$args} message]} {
        if {![string match "*RSZ-0074*" $message] && ![string match "*build tree from global routes*" $message]} {
            error $message
        }
        utl::warn FLW 114 "[lindex $args 0] stopped: $message; repairing again on wires estimated from the placement"
        estimate_parasitics -placement
        foreach corner {ss ff} {
            read_spef -corner $corner $build_dir/$input.spef
        }
        {*}$args
    }
}
set setup_margin [expr {$last_round ? 25 : 10}]
repair_step repair_design -slew_margin 10 -cap_margin 10
repair_step repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90 -skip_buffer_removal
repair_step repair_timing -hold -hold_margin 10 -setup_margin $setup_margin -max_utilization 90
read_constraints $::env(SHIFT_SDC)
repair_step repair_timing -hold -hold_margin 5 -setup_margin 0 -max_utilization 90
read_constraints $::env(SDC)
if {$last_round} {
    report_worst_slack -max
    repair_step repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90 \
        -skip_buffer_removal
    report_worst_slack -min
    if {[sta::worst_slack_cmd min] < 10e-12} {
        repair_step repair_timing -hold -hold_margin 10 -setup_margin 10 -max_utilization 90
    }
}
# Repair the slews of the hold buffers. On a layout that an earlier round changed, this repair can stop on a net
# whose global route misses one of its pins (RSZ-0074), and in the slice's second round of run 26 that left 7 pins
# over the slew limit at SS. The repair then runs again on wires estimated from the placement, which needs no
# global route; the repairs above stand either way.
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    utl::warn FLW 106 "slew repair after hold repair stopped: $message; repairing again on wires estimated from the placement"
    estimate_parasitics -placement
    if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
        utl::warn FLW 109 "slew repair on estimated wires stopped too: $message"
    }
}

# Drive each net that still has an edge over 90% of the slew limit at its loads from a BUFx12 beside its driver.
# The resizer cannot buffer these long nets across the SRAMs (RSZ-0075): in run 26 and again after the changes
# above, an AND5x1 drove four gates 36 um east (0.394 ns at SS), two INVx2 drove one gate 68 um west each, and a
# NOR2x1 a buffer 48 um east, and those 7 pins failed the slew limit at sign-off.
set strong_cell BUFx12_ASAP7_75t_L
set strong_limit [expr {0.9 * 320e-12}]
set strong 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set load_pins {}
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend load_pins $pin
            foreach edge {rise fall} {
                set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew $edge max])}]
            }
        }
    }
    if {$driver eq "" || ![llength $load_pins] || $worst <= $strong_limit || [[$driver getMaster] isBlock]} {
        continue
    }
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $strong_cell -load_pins $load_pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name slewdrv_$strong -net_name slewdrvnet_$strong
    utl::info FLW 112 [format "drove %s from a %s beside %s for a %.1f ps edge at its loads" [$net getName] \
        $strong_cell [$driver getName] [expr {$worst * 1e12}]]
    incr strong
}
utl::info FLW 113 "drove $strong nets from a buffer beside their driver"

# At the top, in the last round, repair hold to 10 ps on the inputs that input ports drive, of each register
# clocked through a far clock buffer (above), with BUFx2 delay cells. Such a register is clocked some 50 ps after
# the mean. In run 36 the session read the functional constraints first with an input budget that counted from a
# register 51.6 ps later at FF than the one that sign-off, one corner a session, counts from, so the functional hold
# repair took scan_en into the reset synchronizer's first stage (SE) as met; sign-off read -15.6 ps at FF and flat
# timing -20.4 ps. Read again after the shift mode's constraints, the session reads that input at -16.5 ps, once
# the shift mode's case analysis on scan_en, which stays once read, is lifted meanwhile.
if {$design eq "rop_top" && $last_round} {
    unset_case_analysis [get_ports scan_en]
    set far_hold 10.0
    set delayed 0
    foreach inst [$block getInsts] {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            continue
        }
        set clock_driver ""
        foreach other [[$clock_iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set clock_driver [[$other getInst] getName]
            }
        }
        if {![string match clkfar_* $clock_driver]} {
            continue
        }
        foreach name {D SE SI} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            # Only inputs that an input port drives through buffers alone
            set net [$iterm getNet]
            set from_port 0
            for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
                if {[llength [$net getBTerms]]} {
                    set from_port 1
                    break
                }
                set source ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set source [$other getInst]
                    }
                }
                if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
                    break
                }
                set net [[$source findITerm A] getNet]
            }
            if {!$from_port} {
                continue
            }
            set pin [get_pins [$inst getName]/$name]
            for {set step 0} {$step < 6} {incr step} {
                set slack [get_property $pin slack_min]
                if {$slack >= $far_hold} {
                    break
                }
                lassign [$iterm getAvgXY] found x y
                set dbu [$block getDbUnitsPerMicron]
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name farhold_$delayed -net_name farholdnet_$delayed
                incr delayed
            }
            utl::info FLW 115 [format "%s/%s: hold %.1f ps after %d delay cells" [$inst getName] $name \
                [get_property $pin slack_min] $step]
        }
    }
    utl::info FLW 116 "$delayed delay cells on the inputs of registers behind far clock buffers"
    set_case_analysis 1 [get_ports scan_en]
}
report_worst_slack -max
report_worst_slack -min

# Legalize the new and resized cells around the others, which stay where they are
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

# Rip up the wires of every net whose pins changed or moved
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
utl::info FLW 103 "routing $ripped changed nets again"
global_route -end_incremental
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route the changed nets. A pin left without an access point (DRT-1231) stops the router on a cell that was not
# touched. The nets of that cell are then ripped up too and routed again, up to three times. The router's log is
# teed into a string to read the pin's name, since the log file is not yet flushed when the error is caught.
# Ripping up every wire, the stage's last answer, left the slice of commit 39d0087 with 519 violations and
# 60 ps of setup lost.
set drc_report $reports.drc.rpt
set routed 0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        set routed 1
        break
    }
    set stuck {}
    foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
        set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
        if {$inst ne "NULL" && $inst ni $stuck} {
            lappend stuck $inst
        }
    }
    if {![llength $stuck]} {
        utl::warn FLW 104 "detailed route stopped ($message) without a pin to free"
        break
    }
    foreach inst $stuck {
        set freed 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
        utl::warn FLW 104 "detailed route stopped ($message) at [$inst getName], routing its $freed nets again"
    }
}
if {!$routed} {
    utl::warn FLW 106 "detailed route still stopped, routing every net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $drc_report -verbose 1
}

# Count the router's remaining violations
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
utl::info FLW 105 "$violations routing violations"

# In the last round, swap the cells of the paths still within 5 ps of setup to SLVT on the extracted wires. The
# swap keeps every footprint and pin, so the routing stands. The routed database is extracted in a session of its
# own (flow/extract.tcl): extraction in this session would rewrite the wires that it then writes out, and in run
# 34 that left the slice's layout with thousands of spacing and enclosure errors at sign-off.
if {$last_round} {
    write_db $build_dir/$stage.routed.odb
    exec -ignorestderr env EXTRACT_ODB=$build_dir/$stage.routed.odb EXTRACT_SPEF=$build_dir/$stage.routed.spef \
        openroad -threads 1 -exit -no_init -log $build_dir/logs/${stage}_extract.log \
        [file dirname [info script]]/extract.tcl > /dev/null
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/$stage.routed.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    source [file dirname [info script]]/vt_swap.tcl
    vt_swap_setup 5 6
}

# Fill, check, stream and extract
source [file dirname [info script]]/final_layout.tcl
