# Detailed placement and placed timing
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/3_2_place_resized.odb

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner with ideal clocks
set reports $report_dir/3_place
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end > $reports.worst.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports.paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end > $reports.hold.txt
report_worst_slack -max > $reports.summary.txt
report_tns >> $reports.summary.txt
report_worst_slack -min >> $reports.summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
check_setup -verbose > $reports.check_setup.txt

# Count cells by threshold flavour
set block [ord::get_db_block]
set counts {LVT 0 SLVT 0 RVT 0 other 0}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    switch -glob [$master getName] {
        *_ASAP7_75t_SL {dict incr counts SLVT}
        *_ASAP7_75t_L {dict incr counts LVT}
        *_ASAP7_75t_R {dict incr counts RVT}
        default {dict incr counts other}
    }
    incr total
}
set channel [open $reports.cells.txt w]
dict for {flavour count} $counts {
    puts $channel [format "%-5s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $channel [format "total %6d" $total]
close $channel
utl::info FLW 60 "cells by flavour: $counts of $total"
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > 35} {
    utl::warn FLW 61 [format "SLVT is %.1f%% of the cells, above the limit of 35%%" $slvt_share]
}

# Report the utilization of the core by cells, taps and macros
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set channel [open $reports.summary.txt a]
puts $channel [format "utilization %.1f%%" $utilization]
close $channel
utl::info FLW 62 [format "core utilization %.1f%%" $utilization]

save_stage 3_place
write_def $build_dir/3_place.def
