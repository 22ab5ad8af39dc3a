# Clock insertion delay by level

proc arrival_row {label times} {
    set count [llength $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    return [format "  %-6s %-22s %7d %9.1f %9.1f %9.1f %9.1f" [lindex $label 0] [lindex $label 1] $count \
        $low $high $mean [expr {$high - $low}]]
}

# Find the SRAM clock pins
set sram_clock_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *] {
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        set lib_port [get_lib_pins [get_property [get_property $cell liberty_cell] full_name]/$port]
        if {[get_property $lib_port is_clock]} {
            lappend sram_clock_pins $pin
        }
    }
}
puts "clock report: [llength $sram_clock_pins] SRAM clock pins"

# Group the late rising arrival at each clock pin by clock and level. The arrival includes the late derate.
set clock_rows {}
set clock_levels [concat top $slices]
set clock_names [lmap item [all_clocks] {get_name $item}]
foreach clock $clock_names {
    set arrivals {}
    set pins [concat [all_registers -clock_pins -clock $clock] $sram_clock_pins]
    foreach pin $pins {
        set pin_clocks [lmap item [get_property $pin clocks] {get_name $item}]
        if {$clock ni $pin_clocks} {
            continue
        }
        set name [get_full_name $pin]
        set level [level_of $name]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "clock $clock has no arrival at $name"
            continue
        }
        dict lappend arrivals $level $arrival
    }

    # Require the core clock in every level and the bus clock in the top
    set required [expr {$clock eq "clk" ? $clock_levels : {top}}]
    set overall {}
    foreach level $clock_levels {
        if {![dict exists $arrivals $level]} {
            if {$level in $required} {
                fail "clock $clock reaches no register of $level"
            }
            continue
        }
        lappend clock_rows [arrival_row [list $clock $level] [dict get $arrivals $level]]
        lappend overall {*}[dict get $arrivals $level]
    }
    if {[llength $overall]} {
        lappend clock_rows [arrival_row [list $clock all] $overall]
    }
}
foreach clock {clk hclk} {
    if {$clock ni $clock_names} {
        fail "the constraints define no clock $clock"
    }
}

set clock_table [format "  %-6s %-22s %7s %9s %9s %9s %9s" clock level pins min max mean skew]
append clock_table "\n" [join $clock_rows \n]
puts $clock_table
