# Slice pin placement
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Snap a position to the M5 track grid
set track_offset 0.012
set track_pitch 0.048
proc on_track {x} {
    global track_offset track_pitch
    return [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
}

# Find the ports of each group by name, bus bits in order
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        if {![llength $names]} {
            utl::error FLW 40 "no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

# Put the clock pin at the middle of the north edge
set pin_size {0.024 0.288}
set clock_x [on_track [expr {$die_width / 2}]]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_top] -pin_size $pin_size -force_to_die_boundary
set placed {clk}

# Spread the intake side to the west of the clock and the release side to the east, five tracks apart
set pitch [expr {5 * $track_pitch}]
set gap [expr {25 * $track_pitch}]
set west [ports_matching {rst_n scan_en scan_in* scan_out* stat_* in_valid in_index* in_tile* in_pixel* in_cov*}]
set east [ports_matching {gnt_valid gnt_index* err_* rls_valid* rls_index*}]
foreach name $west index [lsearch -all $west *] {
    set x [expr {$clock_x - $gap - $index * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
}
foreach name $east index [lsearch -all $east *] {
    set x [expr {$clock_x + $gap + $index * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
}
lappend placed {*}$west {*}$east

# Stop on any signal port left out
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
        utl::error FLW 41 "port [$bterm getName] has no place on the north edge"
    }
}
utl::info FLW 42 "placed [llength $placed] pins on the north edge, [llength $west] west and [llength $east] east of clk"

save_stage 2_3_pins
