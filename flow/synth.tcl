# Synthesis
yosys -import
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read cells and macros as black boxes
set map_libs [kit_libs SS LVT]
foreach lib [concat $map_libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib] $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# Read the RTL with the flow's clock gate in place of the wrapper
set slang_args [list --top $design --ignore-assertions]
foreach module [split [string trim $::env(BLACKBOXES)]] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES) [file dirname [info script]]/rop_clock_gate.v
hierarchy -check -top $design

# Run the generic synthesis without ABC
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name the flops after their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to the cell that has a scan twin
set dff_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} {
    lappend dff_dont_use -dont_use $cell
}
dfflibmap -liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0] {*}$dff_dont_use
opt

# Map logic for delay at the slow corner, with repeated balancing and delay-driven mapping
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
set abc_args [list -script [file dirname [info script]]/abc.script -D $::env(CLOCK_PERIOD_PS) -constr $constraint_file]
foreach lib $map_libs {
    lappend abc_args -liberty $lib
}
foreach cell $dont_use_cells {
    lappend abc_args -dont_use $cell
}
setundef -zero
abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Drop the parameters that the reader leaves on hardened blocks, since their abstracts take none
foreach module [split [string trim $::env(BLACKBOXES)]] {
    set text [tee -q -s result.string dump t:$module]
    set names {}
    foreach {match name} [regexp -all -inline {parameter \\(\w+)} $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

# Report and write the netlist
set stat_args {}
foreach lib [concat $map_libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib] $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
