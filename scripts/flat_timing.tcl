# Flat timing of the top and its slices
source [file dirname [info script]]/../flow/platform.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Collect a failure and carry on, so that one run lists them all
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Capture what a report command prints
proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

set start [clock seconds]
proc progress {message} {
    puts [format "%5d s  %s" [expr {[clock seconds] - $::start}] $message]
}

proc ps {seconds} {
    if {abs($seconds) > 1e-3} {
        return [expr {$seconds > 0 ? "INF" : "-INF"}]
    }
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Check the inputs
set mode [setting MODE func]
set corner [string tolower [setting CORNER ss]]
set out_dir [setting OUT_DIR build/flat]
set slack_limit [setting SLACK_LIMIT_PS 0]
set top_netlist [setting TOP_NETLIST build/flat/netlists/rop_top.v]
set slice_netlist [setting SLICE_NETLIST build/flat/netlists/rop_slice.v]
set top_spef [setting TOP_SPEF build/rop_top/7_eco.spef]
set slice_spef [setting SLICE_SPEF build/rop_slice/7_eco.spef]
set sdc_files {func constraints/rop_top.sdc shift constraints/rop_top_shift.sdc}
if {![dict exists $sdc_files $mode]} {
    error "MODE must be one of [dict keys $sdc_files], not '$mode'"
}
if {$corner ni {ss ff}} {
    error "CORNER must be ss or ff, not '$corner'"
}
set sdc [setting SDC [dict get $sdc_files $mode]]

# NO_SPEF leaves out the parasitics of one level or both, for runs before routing. Such a result is never
# a sign-off result, and the report says so on its first line.
set no_spef [setting NO_SPEF 0]
switch -- $no_spef {
    0 {set spef_levels {top slice}}
    1 - all {set spef_levels {}}
    top {set spef_levels {slice}}
    slice {set spef_levels {top}}
    default {error "NO_SPEF must be 0, 1, all, top or slice, not '$no_spef'"}
}
set input_files [list $top_netlist $slice_netlist $sdc]
if {"top" in $spef_levels} {
    lappend input_files $top_spef
}
if {"slice" in $spef_levels} {
    lappend input_files $slice_spef
}
set missing_files [lmap input $input_files {expr {[file readable $input] ? [continue] : $input}}]
if {[llength $missing_files]} {
    error "missing input [join $missing_files {, missing input }]"
}
file mkdir $out_dir
set name ${mode}_$corner
set report $out_dir/$name.timing.txt
set clock_file $out_dir/$name.clock.txt
file delete -force $report $clock_file
progress "flat timing, mode $mode, corner $corner"

# Read the kit's cells and the SRAM views at the corner. The clock gates take the same run-time change as in the
# flow, because with the kit's condition on the falling arc a gate held open by its test enable passes no edge.
suppress_msg 1111 1212
set kit_dir $out_dir/kit
file mkdir $kit_dir
foreach vt {LVT SLVT RVT} {
    foreach lib [kit_libs [string toupper $corner] $vt] {
        if {[string match *_SEQ_* $lib]} {
            set copy $kit_dir/[file tail $lib]
            if {![file exists $copy]} {
                set channel [open $lib]
                set text [read $channel]
                close $channel
                regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
                set channel [open $copy.[pid].part w]
                puts -nonewline $channel $text
                close $channel
                file rename -force $copy.[pid].part $copy
            }
            set lib $copy
        }
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# Link the two levels. A cell that no library or netlist defines would become an empty black box.
progress "reading $top_netlist and $slice_netlist"
read_verilog $top_netlist
read_verilog $slice_netlist
set link_log [captured link_design rop_top]
puts -nonewline $link_log
foreach line [split $link_log \n] {
    if {[regexp {not found} $line]} {
        fail "link: [string trim $line]"
    }
}
set leaf_cells 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaf_cells
    if {[get_property $cell liberty_cell] eq ""} {
        dict incr unlinked [get_property $cell ref_name]
    }
}
dict for {cell count} $unlinked {
    fail "$count instances of $cell have no Liberty cell"
}

# Find the slice copies
set slices {}
foreach cell [get_cells -filter "ref_name == rop_slice" *] {
    lappend slices [get_full_name $cell]
    if {![get_property $cell is_hierarchical]} {
        fail "slice copy [get_full_name $cell] has no netlist"
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    fail "found [llength $slices] slice copies, expected 8"
}
progress "linked $leaf_cells leaf cells, slice copies: $slices"
if {[llength $failures]} {
    error "[llength $failures] failures in the netlists: [join $failures {; }]"
}

# Read the parasitics, the top's own and one copy of the slice's for each instance. Read the top first and
# nothing timed before the slices, because OpenSTA then joins the two halves of every net that crosses a slice
# boundary. Read the other way round, or after a timing update, the slice half of those nets is dropped.
if {"top" in $spef_levels} {
    progress "reading $top_spef"
    read_spef $top_spef
}
if {"slice" in $spef_levels} {
    foreach slice $slices {
        progress "reading $slice_spef for $slice"
        read_spef -path $slice $slice_spef
    }
}

# Check the annotation of every driven net, level by level. A driver whose net reaches no load (the SRAMs'
# spare read bits) has nothing to annotate. Nets of a level that was read without parasitics are counted but not
# judged.
proc level_of {pin} {
    foreach slice $::slices {
        if {[string first $slice/ $pin] == 0} {
            return $slice
        }
    }
    return top
}
set annotation [captured report_parasitic_annotation -report_unannotated]
set section ""
set unannotated {}
set partial {}
set dangling 0
set counted {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        dict set counted $kind $count
        continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> pin]} {
        continue
    }
    set level [level_of $pin]
    if {$level eq "top" ? "top" ni $spef_levels : "slice" ni $spef_levels} {
        dict lappend [expr {$section eq "unannotated" ? "unannotated" : "partial"}] $level $pin
        continue
    }
    if {$section eq "unannotated"} {
        set driver [sta::find_pin $pin]
        if {$driver eq "NULL" || $driver eq ""} {
            fail "report_parasitic_annotation names $pin, which the design lacks"
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL"} {
            set net [get_nets -quiet $pin]
        }
        set connected 0
        if {$net ne ""} {
            set iterator [$net connected_pin_iterator]
            while {[$iterator has_next]} {
                $iterator next
                incr connected
            }
            $iterator finish
        }
        if {$connected < 2} {
            incr dangling
            continue
        }
        dict lappend unannotated $level $pin
    } else {
        dict lappend partial $level $pin
    }
}
foreach kind {unannotated "partially unannotated"} {
    if {![dict exists $counted $kind]} {
        fail "no count of $kind drivers in report_parasitic_annotation"
    }
}
set annotation_rows {}
foreach level [concat top $slices] {
    set none [expr {[dict exists $unannotated $level] ? [llength [dict get $unannotated $level]] : 0}]
    set some [expr {[dict exists $partial $level] ? [llength [dict get $partial $level]] : 0}]
    set read [expr {$level eq "top" ? "top" in $spef_levels : "slice" in $spef_levels}]
    lappend annotation_rows [format "  %-22s %-9s %12d %9d" $level [expr {$read ? "read" : "not read"}] $none $some]
    if {$read && $none} {
        fail "$none drivers of $level have no parasitics, first [lindex [dict get $unannotated $level] 0]"
    }
    if {$read && $some} {
        fail "$some drivers of $level have parasitics that miss loads, first [lindex [dict get $partial $level] 0]"
    }
}
progress "annotation checked, $dangling drivers without loads left out"
puts [join $annotation_rows \n]

# Stop before timing a design whose netlists or parasitics are incomplete
if {[llength $failures]} {
    error "[llength $failures] failures in the netlists or parasitics: [join $failures {; }]"
}

# The slice's own constraints give the SRAMs double derates, because their views are typical only. The top's
# constraints have no SRAM of their own, so the same derates are repeated here for the flat design. A cell's
# derate outranks the global one that the SDC sets after it, and setting it first saves a timing update.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Read the mode's constraints with the tree built, so that the port delays count from the mean clock arrival of
# both levels. A warning while reading, such as a name that the design lacks, stops the run.
progress "reading $sdc"
set ::clock_tree_built 1
set sdc_log [captured read_sdc $sdc]
puts -nonewline $sdc_log
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_log \n] {^(Warning|Error)}]
if {[llength $sdc_warnings]} {
    error "$sdc: [llength $sdc_warnings] warnings, first [lindex $sdc_warnings 0]"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# Check that every endpoint is constrained
progress "checking constraints"
set setup_log [captured check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks]
if {[string trim $setup_log] ne ""} {
    puts $setup_log
    fail "check_setup: [lindex [split [string trim $setup_log] \n] 0]"
}

# Measure the slack
progress "timing $mode at $corner"
set sides [expr {$corner eq "ss" ? {max min} : {min}}]
set summary {}
set paths ""
foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set violators [sta::endpoint_violation_count $side]
    lappend summary [format "  %-6s worst slack %8s ps  total negative slack %10s ps  violating endpoints %d" \
        $check [ps $worst] [ps $total] $violators]
    if {$worst * 1e12 < -$slack_limit} {
        fail "$check worst slack [ps $worst] ps at $corner in $mode, below -$slack_limit ps"
    }
    progress "reporting $check paths"
    append paths "\n$check paths, worst of each group\n"
    append paths [captured report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1]
    append paths "\n$check endpoints, worst 20\n"
    append paths [captured report_checks -path_delay $side -group_path_count 20 -format end -digits 1]
}
puts [join $summary \n]

# Measure the clock arrivals
progress "measuring clock arrivals"
set timing_failures $failures
source [file dirname [info script]]/clock_report.tcl
set clock_failures [lrange $failures [llength $timing_failures] end]

# Give each report its verdict. A run with a level's parasitics left out is never a sign-off result.
proc verdict {failures} {
    set missing [lmap level {top slice} {expr {$level in $::spef_levels ? [continue] : $level}}]
    set text [expr {[llength $failures] ? "FAIL" : "PASS"}]
    if {[llength $missing]} {
        set text "[expr {[llength $failures] ? "FAIL, " : ""}]NOT SIGN-OFF, no parasitics for [join $missing { and }]"
    }
    return $text
}

proc write_report {file lines} {
    set channel [open $file.part w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $file.part $file
    progress "wrote $file"
}

# Write the timing report
set inputs [list \
    "  top netlist    $top_netlist" \
    "  slice netlist  $slice_netlist" \
    "  top SPEF       [expr {"top" in $spef_levels ? $top_spef : "none"}]" \
    "  slice SPEF     [expr {"slice" in $spef_levels ? $slice_spef : "none"}]" \
    "  constraints    $sdc" \
    "  leaf cells     $leaf_cells" \
    "  slice copies   [llength $slices]"]
set timing_verdict [verdict $timing_failures]
set lines [list "Flat timing $mode $corner: $timing_verdict" \
    "Written by scripts/flat_timing.tcl with OpenSTA [sta::version]" "" Inputs {*}$inputs "" \
    "Parasitic annotation by level ($dangling drivers without loads left out)" \
    [format "  %-22s %-9s %12s %9s" level SPEF unannotated partial] {*}$annotation_rows "" \
    "Slack, limit -$slack_limit ps" {*}$summary]
if {[llength $timing_failures]} {
    lappend lines "" Failures {*}[lmap failure $timing_failures {string cat "  " $failure}]
}
lappend lines $paths
write_report $report $lines

# Write the clock report
set clock_verdict [verdict $clock_failures]
set lines [list "Clock arrival $mode $corner: $clock_verdict" \
    "Written by scripts/clock_report.tcl with OpenSTA [sta::version]" "" Inputs {*}$inputs "" \
    "Late rising arrival at register and SRAM clock pins, ps, with the late derate" $clock_table]
if {[llength $clock_failures]} {
    lappend lines "" Failures {*}[lmap failure $clock_failures {string cat "  " $failure}]
}
write_report $clock_file $lines

puts "flat timing $mode $corner: $timing_verdict"
puts "clock arrival $mode $corner: $clock_verdict"
exit [expr {[llength $failures] ? 1 : 0}]
