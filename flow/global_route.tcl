# Global routing and routed timing repair
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb
set reports $report_dir/5_1_grt

# The level's routing layers from flow/flow.mk: in the slice, signals on M2 to M5 and the tree on M3 to M5; in the top,
# signals on M2 to M7 and the tree on M4 to M7. M1 holds the rails and the cell pins, and M8 and M9 carry the top's
# supply mesh.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Keep some of each layer free for the detailed router, most of all on M2, where every M1 pin is reached
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
if {$::env(SIGNAL_LAYERS) eq "M2-M7"} {
    set_global_routing_layer_adjustment M6 0.25
    set_global_routing_layer_adjustment M7 0.25
}

# Route, stopping on any overflow
global_route -congestion_iterations 100 -congestion_report_file $reports.congestion.rpt -verbose
estimate_parasitics -global_routing

# Report timing as routed, before repair
set channel [open $reports.summary.txt w]
foreach corner {ss ff} {
    foreach side {max min} {
        set scene [sta::find_scene $corner]
        puts $channel [format "routed before repair %s %s worst slack %.1f ps, total negative slack %.1f ps" \
            $corner $side [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
}
close $channel

# Repair slew, capacitance and fanout on the routed wires
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $reports.congestion_design.rpt
estimate_parasitics -global_routing

# Repair setup at the slow corner and hold at both, keeping a hold margin for the SRAM inputs and the extraction
global_route -start_incremental
report_worst_slack -max
report_worst_slack -min
if {$::env(GRT_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 90
}
repair_timing -hold -hold_margin 20 -setup_margin 0 -max_utilization 90 -max_buffer_percent 40
report_worst_slack -max
report_worst_slack -min
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports.congestion_timing.rpt
estimate_parasitics -global_routing

# Check antennas. The kit's technology LEF has no antenna rules, so this finds nothing and no diodes are inserted.
check_antennas -report_file $reports.antennas.txt

# Report routed timing
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end > $reports.worst.txt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports.paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $reports.hold.txt
report_checks -path_delay min -corner ss -group_path_count 10 -format end >> $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
report_clock_skew -setup > $reports.skew.txt
report_clock_skew -hold >> $reports.skew.txt
set channel [open $reports.summary.txt a]
foreach corner {ss ff} {
    foreach side {max min} {
        set scene [sta::find_scene $corner]
        puts $channel [format "repaired %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $side \
            [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    puts $channel [format "mean register clock arrival %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $channel

save_stage 5_1_grt
