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
#
# A level with a mirror list replays it instead. The slice's list holds the 13,268 cells that the tool flipped in
# run 35, whose layout is signed off; a session of its own flips 13,267 on the same placed database, all but
# hold8212, and that one cell left the routed slice 80 ps further from setup (run 38). The list was written by
# scripts/mirror_list.tcl from the databases before and after the tree stage's mirroring in run 35. Each listed
# cell must have the master, place and orientation that the list gives, or the stage stops.
if {[info exists ::env(MIRROR_LIST)] && $::env(MIRROR_LIST) ne ""} {
    set block [ord::get_db_block]
    set channel [open $::env(MIRROR_LIST)]
    set flipped 0
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 6} {
            utl::error FLW 140 "$::env(MIRROR_LIST): unreadable line: $line"
        }
        lassign $line name master x y orient orient_after
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 141 "$::env(MIRROR_LIST): no cell $name in the placed database"
        }
        set found [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$found ne [list $master $x $y $orient]} {
            utl::error FLW 142 "$::env(MIRROR_LIST): $name is $found in the placed database, not $master $x $y $orient"
        }
        $inst setOrient $orient_after
        $inst setLocation $x $y
        incr flipped
    }
    close $channel
    utl::info FLW 143 "mirrored $flipped cells from $::env(MIRROR_LIST)"
} else {
    optimize_mirroring
}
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
