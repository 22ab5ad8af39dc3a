# Checks of the globally placed design
source [file dirname [info script]]/setup.tcl

# Read the constraints of the mode, stopping on a name that matches nothing
set mode $::env(CHECK_MODE)
if {$mode eq "func"} {
    open_stage $build_dir/3_1_place_gp.odb $::env(SDC)
} else {
    open_stage $build_dir/3_1_place_gp.odb $::env(SHIFT_SDC)
}
set failures {}

# Look for unconstrained endpoints, unclocked registers and loops
puts "Checking the $mode constraints"
if {![check_setup -verbose]} {
    lappend failures "check_setup found unconstrained or badly clocked logic in $mode mode"
}

# Check that the placement legalizes with every macro where it stands, and that every supply pin reaches the grid
if {$mode eq "func"} {
    puts "Checking the placement"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro [$inst getName] is not fixed"
        }
    }
    if {[catch {detailed_placement} message]} {
        lappend failures "detailed placement: $message"
    } elseif {[catch {check_placement -verbose} message]} {
        lappend failures "check_placement: $message"
    } else {
        write_db $build_dir/3_1_place_legal.odb
    }
    puts "Checking the power grid"
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "$net: $message"
        }
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    utl::error FLW 70 "[llength $failures] checks failed in $mode mode"
}
puts "PASS: $mode checks"
