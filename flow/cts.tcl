# Clock tree and timing repair
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/3_place.odb

# Estimate clock wires on M5, where the tree is routed, rather than by the kit's mean clock wire
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net. The tree builder would give the SRAMs a branch of their own, clocked
# well apart from the flops around them, so they are hung on the register tree once it is built. The slices stay on
# the net, so that the tree builder clocks them early by the insertion delay that their views give.
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rop_slice"} {
        continue
    }
    set clock_net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
utl::info FLW 70 "took [llength $macro_clock_pins] SRAM clock pins off the clock net"

# Build the tree. At the top, the tree builder's default macro clusters of up to four sinks over 214 um hung pairs
# of slices a column apart from one buffer, and the eight slice clock pins spread over 88 ps at SS (estimated). In
# clusters of two within 60 um, which pairs each column's north and south slice, they spread over 50 ps.
#
# At the top, register clusters are at most 30 um across. With the tree builder's default, a level-4 buffer of run
# 30 drove 22 leaf buffers along 65 um of the centre channel, and after the balancing rounds below its registers
# still came up to 56.7 ps after the mean (76 registers over 50 ps, estimated at SS on run 30's placement); at
# sign-off, registers on port paths came up to 78 ps from the mean at FF, against 58.8 ps.
repair_clock_inverters
set macro_clusters [expr {$design eq "rop_top" ? {-macro_clustering_size 2 -macro_clustering_max_diameter 60
    -sink_clustering_max_diameter 30} : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$macro_clusters

# Find the leaf buffers of the free-running register tree: buffers that drive register clock pins and that reach
# the clock port through buffers alone, never through a clock gate
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
proc free_running {net} {
    for {set step 0} {$step < 20} {incr step} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![free_running [[$inst findITerm A] getNet]]} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[dict exists $register_clock_pins $iterm]} {
            lappend leaves $inst
            break
        }
    }
}

# Hang each SRAM on a buffer of its own, fed from the net that feeds the nearest leaf buffer's parent. The SRAM
# buffer's heavy load then takes about the time of the leaf stage, so the SRAM is clocked with the registers
# around it or a little earlier, which leaves its 50 ps input hold to fewer buffers.
set sram_buffer BUFx12_ASAP7_75t_L
set macros {}
foreach iterm $macro_clock_pins {
    dict lappend macros [$iterm getInst] $iterm
}
dict for {macro pins} $macros {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [free_running [[[$iterm getInst] findITerm A] getNet]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    foreach iterm $pins {
        $iterm connect $feed
    }
    set name [string map {. _} [$macro getName]]
    set load_pins {}
    foreach iterm $pins {
        lappend load_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $sram_buffer -load_pins $load_pins \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clkbuf_${name} -net_name clknet_${name}
    foreach iterm $pins {
        [$iterm getNet] setSigType CLOCK
    }
    utl::info FLW 71 [format "%s clocked from %s, beside %s %.1f um away" [$macro getName] [$feed getName] \
        [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Balance the top's register tree around its mean arrival. The tree builder left the leaves in the crowded west of
# the spine later than the rest, and the registers spread over 164 ps at SS (estimated), which broke the port
# registers' window and hold between neighbours. In each round, a leaf buffer whose registers come later than the
# mean by more than the step is upsized, or else the nearest buffer above it that can still grow (once a round), or
# else it is hung one level higher on its parent's input net (one leaf a net a round, so that the upper net's load
# grows slowly). A leaf whose registers come earlier by more than the step gets a delay buffer ahead of it. Arrivals
# are read at SS on the estimated wires, at register clock pins only (the tree builder balances the slices against
# their views), and each round is legalized and estimated again. Five rounds took the spread to 68 ps.
proc register_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $found $clock $corner]} {
            dict set arrivals $iterm [dict get $found $clock $corner]
        }
    }
    return $arrivals
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
if {$design eq "rop_top"} {
    # The smaller clusters are larger in sinks, and 66 register clock pins saw more than 55 ps at SS. Before the
    # balancing, each buffer whose registers see more than 45 ps grows a size, in three passes. On run 30's
    # placement the rounds below then ended with registers from -23.8 to +28.6 ps about the mean, none over 50 ps,
    # and one clock pin over 55 ps (the reset synchronizer's far first stage, which the ECO buffers), with 1,260
    # clock tree cells against 1,724.
    set clock_sizes {BUFx4 BUFx8 BUFx12 BUFx12f BUFx16f}
    foreach pass {1 2 3} {
        sta::worst_slack_cmd max
        set grown 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq ""
                || ![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> size flavour]} {
                continue
            }
            set worst 0
            foreach iterm [$net getITerms] {
                if {[dict exists $register_clock_pins $iterm]} {
                    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    foreach edge {rise fall} {
                        set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew $edge max])}]
                    }
                }
            }
            set step [lsearch $clock_sizes $size]
            if {$worst > 45e-12 && $step >= 0 && $step < [llength $clock_sizes] - 1} {
                replace_cell [$driver getName] [lindex $clock_sizes [expr {$step + 1}]]_$flavour
                incr grown
            }
        }
        utl::info FLW 77 "clock slew pass $pass: $grown buffers upsized"
        estimate_parasitics -placement
    }

    set balance_step 20e-12
    set delay_cell BUFx4_ASAP7_75t_L
    set buffer_sizes {BUFx4 BUFx8 BUFx12 BUFx12f BUFx16f}
    set added 0
    foreach round {1 2 3 4 5} {
        report_worst_slack -max
        set arrivals [register_arrivals clk ss]
        set total 0.0
        dict for {iterm time} $arrivals {
            set total [expr {$total + $time}]
        }
        set mean [expr {$total / [dict size $arrivals]}]
        set sums {}
        dict for {iterm time} $arrivals {
            set driver [net_driver [$iterm getNet]]
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                dict lappend sums $driver $time
            }
        }
        set raise {}
        set upper_nets {}
        set grown_this_round {}
        set upsized 0
        set delay {}
        set spread_low 1
        set spread_high -1
        dict for {leaf times} $sums {
            set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            set spread_low [expr {min($spread_low, $offset)}]
            set spread_high [expr {max($spread_high, $offset)}]
            if {$offset > $balance_step} {
                # The leaf or, once it is at the largest size, the nearest buffer above it that can still grow
                set buffer $leaf
                set grown 0
                while {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
                    if {![dict exists $grown_this_round $buffer]} {
                        regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_\w+)$} [[$buffer getMaster] getName] -> size flavour
                        set step [lsearch $buffer_sizes $size]
                        if {$step >= 0 && $step < [llength $buffer_sizes] - 1} {
                            replace_cell [$buffer getName] [lindex $buffer_sizes [expr {$step + 1}]]_$flavour
                            dict set grown_this_round $buffer 1
                            incr upsized
                            set grown 1
                            break
                        }
                    } else {
                        set grown 1
                        break
                    }
                    set buffer [net_driver [[$buffer findITerm A] getNet]]
                }
                if {$grown} {
                    continue
                }
                set parent [net_driver [[$leaf findITerm A] getNet]]
                if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
                    set upper [[$parent findITerm A] getNet]
                    if {![dict exists $upper_nets $upper]} {
                        dict set upper_nets $upper 1
                        lappend raise [list $leaf $upper]
                    }
                }
            } elseif {$offset < -$balance_step} {
                lappend delay $leaf
            }
        }
        foreach entry $raise {
            lassign $entry leaf upper
            set input [$leaf findITerm A]
            $input disconnect
            $input connect $upper
        }
        estimate_parasitics -placement
        foreach leaf $delay {
            lassign [$leaf getLocation] x y
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$leaf getName]/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkbal_$added -net_name clkbalnet_$added
            [[$leaf findITerm A] getNet] setSigType CLOCK
            incr added
        }
        utl::info FLW 72 [format "balance round %d: mean %.1f ps, leaves from %.1f to %.1f ps about it, %d upsized, %d raised, %d delayed" \
            $round [expr {$mean * 1e12}] [expr {$spread_low * 1e12}] [expr {$spread_high * 1e12}] $upsized [llength $raise] [llength $delay]]
        detailed_placement
        estimate_parasitics -placement
    }
}

# Line the slices' registers up with the top's. The tree builder clocks each slice early by the insertion delay of
# its view, but the balancing rounds above move the top's registers, and on the final layouts of runs 26 and 28 the
# slice copies' registers came 46 to 102 ps before the top's at SS, so that the ports' budgets, which count from
# the mean arrival of all registers in flat timing, missed at the top's edge registers. While a slice's registers
# (its clock pin's arrival and the slice's own mean latency from its view) come earlier than the top's mean by more
# than the step, a delay buffer goes in ahead of its clock pin, one a slice a round.
if {[info exists ::env(BLOCK_LATENCY)] && $::env(BLOCK_LATENCY) ne ""} {
    set channel [open $::env(BLOCK_LATENCY)]
    set line [string trim [read $channel]]
    close $channel
    if {![regexp {^clk ([0-9.]+)$} $line -> block_latency]} {
        utl::error FLW 73 "unparsed slice latency '$line' in $::env(BLOCK_LATENCY)"
    }
    set block_latency [expr {$block_latency * 1e-12}]
    set align_step 10e-12
    set align_cell BUFx4_ASAP7_75t_L
    set aligned 0
    foreach round {1 2 3 4 5 6 7 8} {
        sta::worst_slack_cmd max
        set arrivals [register_arrivals clk ss]
        set total 0.0
        dict for {iterm time} $arrivals {
            set total [expr {$total + $time}]
        }
        set mean [expr {$total / [dict size $arrivals]}]
        set delayed 0
        set gaps {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "rop_slice"} {
                continue
            }
            set iterm [$inst findITerm clk]
            set pin [get_pins [$inst getName]/clk]
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $found clk ss]} {
                utl::error FLW 74 "no clock arrival at [get_full_name $pin]"
            }
            set gap [expr {$mean - [dict get $found clk ss] - $block_latency}]
            lappend gaps [expr {$gap * 1e12}]
            if {$gap > $align_step} {
                lassign [$iterm getAvgXY] found_xy x y
                insert_buffer -buffer_cell $align_cell -load_pins $pin \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name clkalign_$aligned -net_name clkalignnet_$aligned
                [$iterm getNet] setSigType CLOCK
                incr aligned
                incr delayed
            }
        }
        if {![llength $gaps]} {
            utl::error FLW 76 "no slice clock pin found to line up"
        }
        utl::info FLW 75 [format "slice alignment round %d: top mean %.1f ps, slices from %.1f to %.1f ps before it, %d delayed" \
            $round [expr {$mean * 1e12}] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $delayed]
        if {!$delayed} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

# Read the constraints again now that the tree is built, so that the port budgets count from its mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Report the tree
set reports $report_dir/4_cts
report_cts -out_file $reports.cts.txt
report_clock_skew -setup > $reports.skew.txt
report_clock_skew -hold >> $reports.skew.txt
set channel [open $reports.skew.txt a]
foreach corner {ss ff} {
    puts $channel [format "mean register clock arrival %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
foreach iterm $macro_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
        puts $channel [format "SRAM clock %s %s %.1f ps" [get_full_name $pin] $corner [expr {$seconds * 1e12}]]
    }
}
close $channel

# Repair setup at the slow corner and hold at both, with margin for routing. The SRAM inputs need 50 ps of hold.
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 90
repair_timing -hold -hold_margin 25 -setup_margin 0 -max_utilization 90 -max_buffer_percent 40 -verbose
report_worst_slack -max
report_worst_slack -min

# Legalize the repair. The top's repair buffers at the south ports may have to leave the crowded mouth of the
# centre channel by more than the legalizer's default reach of 500 sites and 100 rows, so the reach is given in um.
detailed_placement -max_displacement {2000 400}
save_stage 4_1_cts
