# Detailed routing
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $build_dir/5_1_grt.odb
set reports $report_dir/5_route

# Route along the global guides on the layers of global routing
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports.drc.rpt -verbose 1

# Count the router's remaining violations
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
utl::info FLW 80 "$violations routing violations"

# Check that every signal net with two or more pins has wires
set block [ord::get_db_block]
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
    utl::error FLW 81 "$unrouted nets are not routed"
}

# Check antennas. The kit's technology LEF has no antenna rules, so there is nothing to repair.
check_antennas -report_file $reports.antennas.txt

save_stage 5_route

# Extract the routed wires and read them at each corner, after the checkpoint, because extraction drops the
# router's patches from the database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_route.spef
}

# Report routed timing
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end > $reports.worst.txt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports.paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $reports.hold.txt
report_checks -path_delay min -corner ss -group_path_count 10 -format end >> $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
report_clock_skew -setup > $reports.skew.txt
report_clock_skew -hold >> $reports.skew.txt
set channel [open $reports.summary.txt w]
puts $channel "routing violations $violations"
foreach corner {ss ff} {
    foreach side {max min} {
        set scene [sta::find_scene $corner]
        puts $channel [format "%s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $side \
            [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    puts $channel [format "mean register clock arrival %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $channel
