name,figure,value
rop_slice,bench_cycles,2770
rop_slice,bench_fragments_per_cycle,8
rop_slice,bench_release_backlog_max,12
rop_slice,bench_stall_rate,0.563
rop_slice,cell_area_um2,4760.08
rop_slice,core_area_um2,10515.7
rop_slice,die_area_um2,11420.3
rop_slice,excepted_endpoints,0
rop_slice,exceptions,1
rop_slice,hold_slack_ns,0.000559
rop_slice,period_ns,1.176
rop_slice,power_mw,41.4238
rop_slice,setup_slack_ns,0.003554
rop_slice,synth_cells,30781
rop_slice,timed_endpoints,18528
rop_slice,wire_length_um,261485
rop_slice_eco,bench_cycles,2770
rop_slice_eco,bench_fragments_per_cycle,8
rop_slice_eco,bench_release_backlog_max,12
rop_slice_eco,bench_stall_rate,0.563
rop_slice_eco,cell_area_um2,4794.97
rop_slice_eco,core_area_um2,10515.7
rop_slice_eco,die_area_um2,11420.3
rop_slice_eco,excepted_endpoints,0
rop_slice_eco,exceptions,1
rop_slice_eco,hold_slack_ns,0.006186
rop_slice_eco,period_ns,1.176
rop_slice_eco,power_mw,41.5111
rop_slice_eco,setup_slack_ns,0.003782
rop_slice_eco,synth_cells,30821
rop_slice_eco,timed_endpoints,18539
rop_slice_eco,wire_length_um,264899
rop_top,bench_cycles,2770
rop_top,bench_fragments_per_cycle,8
rop_top,bench_release_backlog_max,12
rop_top,bench_stall_rate,0.563
rop_top,cell_area_um2,3062.5
rop_top,core_area_um2,122547
rop_top,die_area_um2,124153
rop_top,excepted_endpoints,782
rop_top,exceptions,15
rop_top,hold_slack_ns,0.00836
rop_top,max_delays_ns,13.676
rop_top,period_ns,1.176
rop_top,power_mw,339.294
rop_top,setup_slack_ns,0.031507
rop_top,synth_cells,16207
rop_top,timed_endpoints,13288
rop_top,wire_length_um,245212
rop_top_eco,bench_cycles,2770
rop_top_eco,bench_fragments_per_cycle,8
rop_top_eco,bench_release_backlog_max,12
rop_top_eco,bench_stall_rate,0.563
rop_top_eco,cell_area_um2,3063.08
rop_top_eco,core_area_um2,122547
rop_top_eco,die_area_um2,124153
rop_top_eco,excepted_endpoints,782
rop_top_eco,exceptions,15
rop_top_eco,hold_slack_ns,0.008357
rop_top_eco,max_delays_ns,13.676
rop_top_eco,period_ns,1.176
rop_top_eco,power_mw,339.993
rop_top_eco,setup_slack_ns,0.031507
rop_top_eco,synth_cells,16207
rop_top_eco,timed_endpoints,13288
rop_top_eco,wire_length_um,245207
