# Post-route repair, fill, final checks and layout
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $build_dir/5_route.odb
set reports $report_dir/6_final
set block [ord::get_db_block]

# Read the routed stage's extracted wires at each corner
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_worst_slack -max
report_worst_slack -min

# Repair the slew and setup misses that only the extracted wires show, where the level asks for it. The top skips
# this step: on a trial top its full second route lost 48 ps of setup on the long scan wires to the slices.
set violations 0
set drc_report $report_dir/5_route.drc.rpt
if {![info exists ::env(POST_ROUTE_REPAIR)] || $::env(POST_ROUTE_REPAIR)} {
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 90
    repair_timing -hold -hold_margin 15 -setup_margin 0 -max_utilization 90
    detailed_placement

    # Rip up the wires of every net and route them all again along the guides. Ripping up only the nets of cells
    # that were added, resized or moved stopped the router with DRT-1231 (a pin without an access point) on a net that
    # was not touched, next to a moved cell; a full detailed route along the kept guides avoids that.
    set ripped 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    utl::info FLW 93 "routing $ripped nets again"
    global_route -end_incremental
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set drc_report $reports.drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
}

# Count the router's remaining violations
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
}
utl::info FLW 94 "$violations routing violations"

# Fill, check, stream and extract
set stage 6_final
source [file dirname [info script]]/final_layout.tcl
