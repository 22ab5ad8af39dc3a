# Slice macro placement
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the macros by master, in instance name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set banks [macros_of fakeregfile_128x64]
set tables [macros_of fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $tables] != 1} {
    utl::error FLW 30 "expected four scoreboard banks and one release table, found [llength $banks] and [llength $tables]"
}

# Size of a macro in microns
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Stack banks 0 and 1 on the west edge, pins east, and banks 2 and 3 on the east edge, pins west, centred in height.
# Their pins are on M4, so each macro sits on a multiple of the M4 pitch.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set m4_pitch 0.048
set stack_bottom [expr {round((($core_bottom + $core_top) / 2 - $bank_height) / $m4_pitch) * $m4_pitch}]
foreach name $banks column {west west east east} level {0 1 0 1} {
    set y [expr {$stack_bottom + $level * $bank_height}]
    if {$column eq "west"} {
        place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list [expr {$core_right - $bank_width}] $y] -orientation R0 -exact
    }
}

# Put the release table on the south edge at the centre, pins west
lassign [macro_size [lindex $tables 0]] table_width table_height
set x [expr {($core_left + $core_right - $table_width) / 2}]
place_macro -macro_name [lindex $tables 0] -location [list $x $core_bottom] -orientation R0 -exact

foreach name [concat $banks $tables] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    utl::info FLW 31 [format "%s %s at %.3f %.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

save_stage 2_2_macros
