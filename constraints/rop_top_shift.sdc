# Top scan shift constraints
source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the scan muxes and clock gate test enables in shift
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budgets, on the clock of each port's logic. Chain 34 is the hclk chain.
set shift_budget 4000
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set core_inputs [get_ports {frag_valid* frag_data* rel_valid* rel_id*}]
set core_outputs [get_ports {frag_ready* wake_valid* wake_id*}]
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[34]}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[34]}]
set_input_delay {*}$core -max $shift_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $shift_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$bus -max $shift_budget $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max $shift_budget $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# The core reset pin is asynchronous and enters through a two-flop synchronizer, so it gets a bound of one shift
# cycle and no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The chains keep to their own clock, and the functional crossings between clk and hclk pass through two-flop
# synchronizers, so one shift cycle bounds every path between the clocks and hold does not apply.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
