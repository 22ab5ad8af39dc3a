# Final layout of a routed stage

# Fill every gap in the rows, largest cells first, in each threshold flavour so that every gap takes the implant
# of its neighbours
set fillers {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Check that every signal net with two or more pins has wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    utl::error FLW 90 "$unrouted nets are not routed"
}

# Rename each net that carries the name of a port it does not reach. Scan stitching moves scan_out[0] off the tie
# net of the spare outputs and leaves the name behind, and a netlist would read that name as the port and join them.
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        set name [$net getName]
        $net rename "${name}_tie"
        utl::warn FLW 92 "renamed net $name, which does not reach port $name, to ${name}_tie"
    }
}

# Check antennas. The kit's technology LEF has no antenna rules, so this finds nothing.
check_antennas -report_file $reports.antennas.txt

# Write the database and the DEF
save_stage $stage
write_def $build_dir/$stage.def

# Give KLayout a run-time copy of the kit's technology file that names the LEFs by absolute path, because it
# reads relative LEF paths from the DEF's folder and would then stream the layout without its vias
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs [split [string trim $::env(BLOCK_LEFS)]]] {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
set technology [runtime_copy $platform_dir/KLayout/asap7.lyt $build_dir/$design.lyt \
    {<lef-files>.*?</lef-files>} $lef_entries]

# Stream the GDS with the kit's cell layouts and, in the top, the slice's own GDS. The SRAM views have no layout
# and stay empty cells.
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_\[LRS\]*_220121a.gds]
set cell_gds [lsearch -all -inline -not $cell_gds *SRAM*]
lappend cell_gds {*}[split [string trim $::env(BLOCK_GDS)]]
utl::info FLW 91 "streaming $build_dir/$stage.gds"
exec env GDS_ALLOW_EMPTY=fakeregfile_.* klayout -zz -rd design_name=$design -rd in_def=$build_dir/$stage.def \
    -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= -rd tech_file=$technology \
    -rd out_file=$build_dir/$stage.gds -rm $::env(FLOW_HOME)/util/def2stream.py \
    > $build_dir/logs/${stage}_gds.log 2>@1

# Extract the final wires and read them at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$stage.spef
}

# Report final timing in the functional mode
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end > $reports.worst.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $reports.hold.txt
report_checks -path_delay min -corner ss -group_path_count 10 -format end >> $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
set channel [open $reports.summary.txt w]
puts $channel "routing violations after repair $violations"
foreach corner {ss ff} {
    foreach side {max min} {
        set scene [sta::find_scene $corner]
        puts $channel [format "func %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $side \
            [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    puts $channel [format "mean register clock arrival %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# Report hold in the shift mode, whose constraints replace the functional ones in this session
read_constraints $::env(SHIFT_SDC)
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $channel [format "shift %s min worst slack %.1f ps, total negative slack %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $channel
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $reports.shift_hold.txt
