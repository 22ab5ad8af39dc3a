# Top functional constraints
source /opt/signoff/sdc.tcl

# Core and AHB clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fragment bus, west edge
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 470 [get_ports {frag_valid* frag_data*}]
set_input_delay {*}$core -min 0 [get_ports {frag_valid* frag_data*}]
set_output_delay {*}$core -max 470 [get_ports frag_ready*]
set_output_delay {*}$core -min 0 [get_ports frag_ready*]

# Release and wake lanes, east edge
set_input_delay {*}$core -max 765 [get_ports {rel_valid* rel_id*}]
set_input_delay {*}$core -min 0 [get_ports {rel_valid* rel_id*}]
set_output_delay {*}$core -max 765 [get_ports {wake_valid* wake_id*}]
set_output_delay {*}$core -min 0 [get_ports {wake_valid* wake_id*}]

# AHB-Lite, south edge. hresetn is released with hclk, so it is timed with the bus.
set bus [at_mean_arrival hclk]
set_input_delay {*}$bus -max 1250 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$bus -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$bus -max 1250 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Scan ports, timed in functional mode so that the flow repairs the shift paths too. Chain 34 is the hclk chain.
# The tester changes scan_en only between shift and capture, so it arrives early and leaves the cycle to its tree
# across the die and into every slice.
set scan_share 0.5
set scan_enable_share 0.2
set_input_delay {*}$core -max [expr {$scan_enable_share * 1176}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {$scan_share * 1176}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {$scan_share * 1176}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$bus -max [expr {$scan_share * 2500}] [get_ports {scan_in[34]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$bus -max [expr {$scan_share * 2500}] [get_ports {scan_out[34]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[34]}]

# The core reset pin is asynchronous and enters through a two-flop synchronizer, so it gets a bound of one core
# cycle and no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn spends half of the hclk cycle outside, as the bus does, so its path into the clk synchronizer is bounded
# by one hclk cycle rather than by the core cycle below.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Control levels, the snapshot handshake and the AHB reset cross between clk and hclk through two-flop
# synchronizers, and the snapshot data is held until its request has crossed. One core cycle bounds every such
# path, and hold does not apply between the unrelated clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan_en is timed against clk, but it also enables the hclk chain's flops. The tester holds it for a full hclk
# cycle around each change, so its bound into hclk is one hclk cycle rather than the core cycle above.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
