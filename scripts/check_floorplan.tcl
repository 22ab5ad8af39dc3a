# Slice floorplan and scan check
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rop_slice/3_place.odb"}]
puts "Reading $db_file"
if {[catch {read_db $db_file} message]} {
    puts "FAIL: cannot read $db_file: $message"
    exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print a result line and count failures
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "  ok    $text"
    } else {
        puts "  FAIL  $text"
        incr failures
    }
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Macros by master
set banks {}
set tables {}
set macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {lappend banks $inst}
        fakeregfile_64x64 {lappend tables $inst}
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bank_names {}
foreach inst $banks {
    dict set bank_names [$inst getName] $inst
}
set banks {}
foreach name [lsort -dictionary [dict keys $bank_names]] {
    lappend banks [dict get $bank_names $name]
}

puts "Outline and utilization"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
verdict [expr {abs($utilization - 0.52) <= 0.05}] [format "utilization %.1f%% (52%% within 5 points)" [expr {100 * $utilization}]]
verdict [expr {$aspect >= 0.9 && $aspect <= 1.1}] [format "core %.2f x %.2f um, aspect %.3f (0.9 to 1.1)" $core_width $core_height $aspect]

puts "Macros"
verdict [expr {[llength $banks] == 4 && [llength $tables] == 1 && [llength $macros] == 5}] \
    "[llength $banks] scoreboard banks and [llength $tables] release table of [llength $macros] macros (4 and 1 of 5)"
foreach inst $macros {
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed ([$inst getPlacementStatus])"
}
set tolerance 1
foreach inst $banks side {west west east east} {
    set box [$inst getBBox]
    if {$side eq "west"} {
        verdict [expr {[$inst getOrient] eq "MY"}] "[$inst getName] faces east (MY, is [$inst getOrient])"
        verdict [expr {abs([$box xMin] - [$core xMin]) <= $tolerance}] "[$inst getName] is flush with the west core edge"
    } else {
        verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] faces west (R0, is [$inst getOrient])"
        verdict [expr {abs([$box xMax] - [$core xMax]) <= $tolerance}] "[$inst getName] is flush with the east core edge"
    }
}
if {[llength $banks] == 4} {
    foreach {lower upper} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3]] {
        verdict [expr {abs([[$lower getBBox] yMax] - [[$upper getBBox] yMin]) <= $tolerance}] \
            "[$upper getName] is stacked on [$lower getName]"
    }
}
foreach inst $tables {
    set box [$inst getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) - ([$core xMin] + [$core xMax])) / 2}]]
    verdict [expr {abs([$box yMin] - [$core yMin]) <= $tolerance}] "[$inst getName] is flush with the south core edge"
    verdict [expr {$offset <= 1.0}] [format "[$inst getName] is centred, %.2f um off" $offset]
    verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] has its pins west (R0, is [$inst getOrient])"
}

puts "Keep-outs"
set keepout_x [expr {round(1.08 * $dbu)}]
set keepout_y [expr {round(0.54 * $dbu)}]
set intruders {}
set rows_inside 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $keepout_x}]
    set x1 [expr {[$box xMax] + $keepout_x}]
    set y0 [expr {[$box yMin] - $keepout_y}]
    set y1 [expr {[$box yMax] + $keepout_y}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
            incr rows_inside
        }
    }
}
verdict [expr {![llength $intruders]}] "no cell within 1.08 um across or 0.54 um along a macro ([llength $intruders] found[expr {[llength $intruders] ? ", e.g. [lindex $intruders 0]" : ""}])"
verdict [expr {!$rows_inside}] "no row under a keep-out ($rows_inside found)"

puts "Pins"
set clock_x ""
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set layer ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    dict set pins [$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $layer]
    if {[$bterm getName] eq "clk"} {
        set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set off_edge {}
set off_layer {}
dict for {name place} $pins {
    lassign $place x top layer
    if {$top != [$die yMax]} {
        lappend off_edge $name
    }
    if {$layer ne "M5"} {
        lappend off_layer $name
    }
}
verdict [expr {[dict size $pins] > 0 && ![llength $off_edge]}] "every signal pin is on the north edge ([llength $off_edge] of [dict size $pins] elsewhere)"
verdict [expr {![llength $off_layer]}] "every signal pin is on M5 ([llength $off_layer] on other layers)"
if {$clock_x eq ""} {
    verdict 0 "the clock pin exists"
} else {
    set offset [um [expr {abs(2 * $clock_x - [$die xMin] - [$die xMax]) / 2}]]
    verdict [expr {$offset <= 1.0}] [format "clk is at the middle of the north edge, %.2f um off" $offset]
    set misplaced {}
    dict for {name place} $pins {
        set x [lindex $place 0]
        if {([string match in_* $name] && $x >= $clock_x) || ([string match rls_* $name] && $x <= $clock_x)} {
            lappend misplaced $name
        }
    }
    verdict [expr {![llength $misplaced]}] "intake pins west and release pins east of clk ([llength $misplaced] misplaced)"
}

puts "Routing layers"
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
verdict [expr {$max_name eq "M5"}] "maximum routing layer is M5 (is $max_name)"
set high_shapes 0
set supply_pins {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
                incr high_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict lappend supply_pins [$bterm getName] [[$shape getTechLayer] getName]
            }
        }
    }
}
verdict [expr {!$high_shapes}] "no supply shape above M5 ($high_shapes found)"
foreach net {VDD VSS} {
    set layers [expr {[dict exists $supply_pins $net] ? [lsort -unique [dict get $supply_pins $net]] : {}}]
    verdict [expr {$layers eq "M5"}] "$net pins are M5 straps (layers: $layers)"
}

puts "Scan chains"
# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
proc scan_sinks {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Find the flops whose D a net reaches through buffers and inverters
proc data_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Trace a clock pin back to its port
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
        set next ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
                foreach pin {CLK A} {
                    if {[$inst findITerm $pin] ne "NULL"} {
                        set next [$inst findITerm $pin]
                        break
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set expected [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "clk {0 1 2 3}"}]
set lengths {}
foreach {clock ports} $expected {
    foreach port $ports {
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            verdict 0 "scan_in\[$port\] exists"
            continue
        }
        set net [$scan_in getNet]
        set count 0
        set wrong_clock 0
        set split_synchronizers 0
        set ending ""
        set last ""
        while {1} {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                set names {}
                foreach sink $sinks {
                    lassign $sink kind target
                    lappend names [expr {$kind eq "port" ? $target : [$target getName]}]
                }
                set ending "a fork or dead end at [expr {$last eq "" ? "scan_in" : [$last getName]}] (reaching [join $names {, }])"
                break
            }
            lassign [lindex $sinks 0] kind target
            if {$kind eq "port"} {
                set ending $target
                break
            }
            if {[dict get $scan_flops [$target getName]]} {
                set ending "a loop at [$target getName]"
                break
            }
            dict set scan_flops [$target getName] 1
            if {[clock_port [$target findITerm CLK]] ne $clock} {
                incr wrong_clock
            }
            if {$last ne "" && [string match *first_stage* [$last getName]]
                && $target ni [data_sinks [[$last findITerm QN] getNet]]} {
                incr split_synchronizers
            }
            incr count
            set last $target
            set net [[$target findITerm QN] getNet]
            if {$net eq "NULL"} {
                set ending "an open QN"
                break
            }
        }
        verdict [expr {$ending eq "scan_out\[$port\]"}] "chain $port runs from scan_in\[$port\] through $count flops to $ending"
        verdict [expr {!$wrong_clock}] "chain $port is clocked from $clock alone ($wrong_clock others)"
        verdict [expr {$last eq "" || ![string match *first_stage* [$last getName]]}] \
            "chain $port does not end on a synchronizer's first stage"
        verdict [expr {!$split_synchronizers}] "chain $port takes each synchronizer's second stage right after its first"
        dict lappend lengths $clock $count
    }
}
set loose 0
dict for {name used} $scan_flops {
    if {!$used} {
        incr loose
    }
}
verdict [expr {!$loose}] "every scan flop is on a chain ($loose of [dict size $scan_flops] are not)"
dict for {clock counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    verdict [expr {$longest <= 1.1 * $shortest + 2}] "chains on $clock are balanced ($shortest to $longest flops)"
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
