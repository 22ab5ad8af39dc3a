# Slice power grid
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_4_tapcell.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 under the rows, tied up to M5 straps that are the slice's supply pins
define_pdn_grid -name core -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Drop the M5 straps onto the SRAMs' M4 supply stripes
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
