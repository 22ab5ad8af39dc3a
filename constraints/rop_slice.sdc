# Slice functional constraints
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at the typical corner only, so their delays take twice the derate of the kit's cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Share of the cycle spent outside the slice, from the top placement. The release bus and the grants cross the
# spine between the east strip and the farthest slice. The registered core reset and the scan inputs also cross
# the die, and inside the slice each of them only reaches a flop.
set release_outside 0.70
set grant_outside 0.70
set reset_outside 0.70
set scan_in_outside 0.80
set other_outside 0.60
set period 1176
set outside [at_mean_arrival clk]

# Intake and scan enable
set_input_delay {*}$outside -max [expr {$other_outside * $period}] [get_ports {in_* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {in_* scan_en}]

# Core reset and scan inputs
set_input_delay {*}$outside -max [expr {$reset_outside * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max [expr {$scan_in_outside * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# Release bus
set_input_delay {*}$outside -max [expr {$release_outside * $period}] [get_ports rls_*]
set_input_delay {*}$outside -min 0 [get_ports rls_*]

# Grant
set_output_delay {*}$outside -max [expr {$grant_outside * $period}] [get_ports gnt_*]
set_output_delay {*}$outside -min 0 [get_ports gnt_*]

# Status, error and scan outputs
set_output_delay {*}$outside -max [expr {$other_outside * $period}] [get_ports {err_* stat_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {err_* stat_* scan_out*}]
