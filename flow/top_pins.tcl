# Top pin placement
source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Read the sizes that the floorplan chose
set channel [open $report_dir/floorplan.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] >= 2} {
        set size([lindex $line 0]) [lrange $line 1 end]
    }
}
close $channel
lassign $size(slice_um) slice_width slice_height
set spine_middle [expr {$size(south_margin_um) + $slice_height + $size(spine_um) / 2}]
set centre_channel [expr {$size(west_strip_um) + $size(column_pitch_um) + $slice_width + $size(channel_um) / 2}]

# Snap a position to a track grid
proc on_track {value offset pitch} {
    return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Find ports by name, bus bits in order
proc ports_named {names} {
    set found {}
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            utl::error FLW 43 "no port $name"
        }
        lappend found $name
    }
    return $found
}
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"
                && [string match $pattern [$bterm getName]]} {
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

# Place a row of pins on one edge, centred on a position, with a given pitch
proc place_row {names edge layer middle pitch} {
    global die_width die_height
    set first [expr {$middle - ([llength $names] - 1) * $pitch / 2}]
    foreach name $names index [lsearch -all $names *] {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            west {
                set location [list 0 [on_track $along 0.012 0.048]]
                set size {0.288 0.024}
            }
            east {
                set location [list $die_width [on_track $along 0.012 0.048]]
                set size {0.288 0.024}
            }
            south {
                set location [list [on_track $along 0.012 0.048] 0]
                set size {0.024 0.288}
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# Fragment lanes on the west edge and release and wake lanes on the east edge, lane by lane from south to north,
# centred on the spine
set west {}
set east {}
for {set lane 0} {$lane < 8} {incr lane} {
    set data {}
    for {set bit [expr {40 * $lane}]} {$bit < 40 * $lane + 40} {incr bit} {
        lappend data "frag_data\[$bit\]"
    }
    lappend west {*}[ports_named [concat "frag_valid\[$lane\]" $data "frag_ready\[$lane\]"]]
    set release {}
    set wake {}
    for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
        lappend release "rel_id\[$bit\]"
        lappend wake "wake_id\[$bit\]"
    }
    lappend east {*}[ports_named [concat "rel_valid\[$lane\]" $release "wake_valid\[$lane\]" $wake]]
}
place_row $west west M4 $spine_middle 0.192
place_row $east east M4 $spine_middle 0.192

# Bus, clocks, resets and scan on the south edge at the mouth of the centre channel
set south [ports_matching {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
    ahb_hrdata* ahb_hreadyout ahb_hresp hresetn hclk clk rst_n scan_en scan_in* scan_out*}]
place_row $south south M5 $centre_channel 0.096

# Stop on any signal port left out
set placed [concat $west $east $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        utl::error FLW 41 "port [$bterm getName] has no place"
    }
}
utl::info FLW 42 "placed [llength $west] pins west, [llength $east] east and [llength $south] south"

save_stage 2_3_pins
