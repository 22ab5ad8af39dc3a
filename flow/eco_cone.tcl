# Functional ECO cones
source [file dirname [info script]]/setup.tcl

# Read the changed netlist
read_physical_views
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]

# Open the signed-off layout beside it to tell existing registers from new ones
set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $::env(ECO_LAYOUT)
set layout_block [[$layout_db getChip] getBlock]

# Read the registers that the change renames, as NEW=OLD pairs, and check that the layout holds each old name
set renamed {}
foreach pair [expr {[info exists ::env(ECO_RENAMED)] ? $::env(ECO_RENAMED) : {}}] {
    if {![regexp {^([^=]+)=([^=]+)$} $pair -> new_name old_name]} {
        utl::error FLW 205 "renamed register $pair is not written NEW=OLD"
    }
    if {[$layout_block findInst $old_name] eq "NULL"} {
        utl::error FLW 206 "renamed register $old_name is not in the layout"
    }
    dict set renamed $new_name $old_name
}

proc is_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Start from the changed ports and macro pins, given as PORT or INSTANCE/PIN
set targets {}
set pending {}
foreach target $::env(ECO_TARGETS) {
    if {[regexp {^(.+)/([^/]+)$} $target -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            utl::error FLW 200 "target $target is not in the netlist"
        }
        set net [[$inst findITerm $pin] getNet]
        lappend targets [list pin $inst_name $pin [$net getName]]
    } else {
        set bterm [$block findBTerm $target]
        if {$bterm eq "NULL"} {
            utl::error FLW 201 "target port $target is not in the netlist"
        }
        set net [$bterm getNet]
        lappend targets [list port $target [$net getName]]
    }
    lappend pending $net
}

# Walk back from each target to registers, macros and ports that the layout holds. A register that the layout
# lacks is new: it joins the cone with the logic at its inputs.
set cells {}
set sources {}
set seen {}
set new_registers {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set input_ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend input_ports [$bterm getName]
        }
    }
    if {[llength $input_ports]} {
        dict set sources [$net getName] [list port [lindex $input_ports 0]]
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        utl::error FLW 202 "net [$net getName] in the cone has no driver"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $renamed $name]} {
        dict set sources [$net getName] [list pin [dict get $renamed $name] [[$driver getMTerm] getName]]
        continue
    }
    if {[$master isBlock] || ([is_register $inst] && [$layout_block findInst $name] ne "NULL")} {
        dict set sources [$net getName] [list pin $name [[$driver getMTerm] getName]]
        continue
    }
    if {[dict exists $cells $name]} {
        continue
    }
    if {[is_register $inst]} {
        lappend new_registers $name
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        if {[$iterm isInputSignal]} {
            lappend pending [$iterm getNet]
        }
    }
    dict set cells $name [list [$master getName] $pins]
}
if {[dict size $cells] > $::env(ECO_CELL_LIMIT)} {
    utl::error FLW 203 "the cones hold [dict size $cells] cells, more than $::env(ECO_CELL_LIMIT)"
}

# Write the cones as Tcl lists
set channel [open $::env(ECO_CONE) w]
foreach target $targets {
    puts $channel [list target {*}$target]
}
dict for {net source} $sources {
    puts $channel [list source $net {*}$source]
}
dict for {name cell} $cells {
    puts $channel [list cell $name {*}$cell]
}
close $channel
utl::info FLW 204 "[dict size $cells] cells, [dict size $sources] source nets and [llength $new_registers] new registers\
    ([join $new_registers {, }]) in the cones of [llength $targets] targets"
