# Session setup
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Write a run-time copy of a view with some text replaced, once
proc runtime_copy {source copy pattern replacement} {
    if {![file exists $copy]} {
        set channel [open $source]
        set text [read $channel]
        close $channel
        regsub -all $pattern $text $replacement text
        set channel [open $copy.part w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $copy.part $copy
    }
    return $copy
}

# Give the SRAM views a library name for each corner, so that both corners hold them. Drop the condition on the
# clock gates' falling arc, because with it a gate held open by its test enable passes no rising edge in the timer.
suppress_message STA 1111
suppress_message STA 1212
file mkdir build/kit
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
set corner_libs {}
foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt {LVT SLVT RVT} {
        foreach lib [kit_libs $kit_corner $vt] {
            if {[string match *_SEQ_* $lib]} {
                set lib [runtime_copy $lib build/kit/[file tail $lib] \
                    {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} {\1}]
            }
            dict lappend corner_libs $corner $lib
        }
    }
    foreach lib $macro_libs {
        set name [file rootname [file tail $lib]]
        dict lappend corner_libs $corner [runtime_copy $lib build/kit/${name}_$corner.lib \
            {library\s*\(\s*\w+\s*\)} "library (${name}_$corner)"]
    }
}

# Read the corners
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    foreach lib [split [string trim [string map [list %corner% $corner] $::env(BLOCK_LIBS)]]] {
        read_liberty -corner $corner $lib
    }
}

# Read the physical views
proc read_physical_views {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs [split [string trim $::env(BLOCK_LEFS)]]] {
        read_lef $lef
    }
}

# Read an SDC and stop on any object that it names but the design lacks
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        error "STA-$id $message"
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        utl::error FLW 1 "$sdc: $message"
    }
}

# Open a checkpoint with its constraints and wire models
proc open_stage {odb {sdc ""}} {
    global platform_dir dont_use_cells
    if {$sdc eq ""} {
        set sdc $::env(SDC)
    }
    read_db $odb
    read_constraints $sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

# Write a checkpoint
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    utl::info FLW 2 "wrote $build_dir/$name.odb"
}
