# Hand-off views of a routed level
source [file dirname [info script]]/setup.tcl

set step $::env(HANDOFF_STEP)
set odb $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# Stop on a missing input
proc require {args} {
    foreach path $args {
        if {![file isfile $path]} {
            utl::error FLW 300 "handoff $::step: missing input $path"
        }
    }
}

# Move a finished file into place, so that a session that stops leaves no file that make would take as built
proc publish {path} {
    file rename -force $path.part $path
    utl::info FLW 311 "wrote $path"
}

# Read the level's extracted wires at every corner of the session
proc read_wires {spef} {
    global corners
    require $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

require $odb
read_db $odb
utl::info FLW 301 "handoff $step of $design from $odb"

switch $step {
    extract {
        # Set the kit's via resistances on the cut layers. setRC.tcl gives them in the Liberty unit (kOhm) for the
        # wire estimates, while the extractor reads each cut layer's resistance in ohms from the database.
        require $platform_dir/setRC.tcl $platform_dir/rcx_patterns.rules
        set channel [open $platform_dir/setRC.tcl]
        set via_layers 0
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
                set layer [[ord::get_db_tech] findLayer $name]
                if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
                    utl::error FLW 302 "setRC.tcl names $name, which is no cut layer of the technology"
                }
                set ohms [sta::resistance_ui_sta $value]
                utl::info FLW 303 [format "via %s: %.2f ohm (database had %.2f ohm)" $name $ohms [$layer getResistance]]
                $layer setResistance $ohms
                incr via_layers
            }
        }
        close $channel
        if {!$via_layers} {
            utl::error FLW 304 "no via resistance found in $platform_dir/setRC.tcl"
        }

        # Extract once and write the same wires for every corner
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set spef_files {}
        foreach corner $::env(HANDOFF_CORNERS) {
            lappend spef_files ${design}_$corner.spef
        }
        write_spef $out_dir/[lindex $spef_files 0].part
        foreach file [lrange $spef_files 1 end] {
            file copy -force $out_dir/[lindex $spef_files 0].part $out_dir/$file.part
        }
        set channel [open $out_dir/README.part w]
        puts $channel "[join $spef_files {, }] are equal, because the ASAP7 kit has one extraction rule set\
            (rcx_patterns.rules) for all corners."
        close $channel
        foreach file [concat $spef_files README] {
            publish $out_dir/$file
        }
    }

    lef {
        write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.part
        publish $out_dir/$design.lef
    }

    lib {
        # Write the timing model of one corner without the port drivers, as the slice's views are written, because
        # the model would count each input's driver into its arcs
        set corner [lindex $corners 0]
        read_wires $::env(HANDOFF_SPEF)
        require $::env(HANDOFF_SDC)
        set model_sdc $build_dir/${design}_model.sdc
        set channel [open $::env(HANDOFF_SDC)]
        set text [read $channel]
        close $channel
        regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
        set channel [open $model_sdc w]
        puts -nonewline $channel $text
        close $channel
        set ::clock_tree_built 1
        read_constraints $model_sdc
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib.part
        publish $out_dir/${design}_$corner.lib
    }

    netlist {
        # Write the logical netlist without supply pins and physical-only cells, and the one for LVS with both
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
                if {![llength $signals]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $out_dir/$design.v.part
        write_verilog -include_pwr_gnd $out_dir/${design}_pg.v.part
        publish $out_dir/$design.v
        publish $out_dir/${design}_pg.v
    }

    sdc {
        # Read the mode's constraints on the extracted layout, so that each port budget is written against the
        # register that the flow's own timing chose
        set mode $::env(HANDOFF_MODE)
        read_wires $::env(HANDOFF_SPEF)
        require $::env(HANDOFF_SDC)
        set ::clock_tree_built 1
        read_constraints $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]
        set sdc_file $out_dir/${design}_$mode.sdc
        write_sdc -no_timestamp $sdc_file.part

        # Name the SRAM views by cell alone. The session gives them a library name for each corner, which a reader
        # of this file lacks, so their derates are written once for every library that holds the cell.
        set channel [open $sdc_file.part]
        set lines [split [string trimright [read $channel] \n] \n]
        close $channel
        set out [list "# Mode $mode of $design, written from $::env(HANDOFF_SDC) on [file tail $odb]." \
            "# The reasons for its exceptions are given in $::env(HANDOFF_SDC)."]
        set seen {}
        foreach line $lines {
            if {[regsub {\[get_lib_cells \{[^/\}]+/} $line "\[get_lib_cells \{*/" line]} {
                if {[dict exists $seen $line]} {
                    continue
                }
                dict set seen $line 1
            }
            lappend out $line
        }
        set channel [open $sdc_file.part w]
        puts $channel [join $out \n]
        close $channel
        utl::info FLW 309 "[dict size $seen] library cell constraints named by cell alone"
        publish $sdc_file
    }

    default {
        utl::error FLW 310 "unknown hand-off step $step"
    }
}
