# Placement repair
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/3_1_place_gp.odb
estimate_parasitics -placement

# Rebuffer from scratch, because the placer's repair chained buffers along the scan enable and other wide nets
remove_buffers

# Buffer the ports, scan ports included now that the chains are stitched
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Repair slew, capacitance and fanout with some margin for the tree and routing. Bound the fanout so that the
# repair builds a tree on the scan enable rather than a chain.
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20

# Repair setup at the slow corner
report_worst_slack -max
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 90
report_worst_slack -max
report_tns

save_stage 3_2_place_resized
