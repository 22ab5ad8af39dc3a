# Cell mirroring and reports of the tree stage
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $build_dir/4_1_cts.odb
set_wire_rc -clock -layer M5
set reports $report_dir/4_cts

# Mirror cells to shorten their nets. This runs in a session of its own because the tool visits its candidates in
# the order of a hash table keyed by the nets' addresses. After the threaded repair in the tree stage's session,
# that order changed from run to run, and the top mirrored 9,730 to 9,732 cells from one placed database. A session
# that has only read the database allocates the nets in the same way each time.
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Read the constraints again on the estimated wires, so that the port budgets count from the tree's mean arrival
read_constraints $::env(SDC)

# Report timing with the propagated tree
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end > $reports.worst.txt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports.paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $reports.hold.txt
report_checks -path_delay min -corner ss -group_path_count 10 -format end >> $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
set channel [open $reports.summary.txt w]
foreach corner {ss ff} {
    foreach side {max min} {
        set scene [sta::find_scene $corner]
        puts $channel [format "%s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $side \
            [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
}
close $channel

save_stage 4_cts
