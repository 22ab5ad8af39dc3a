# Scan flop swap
source [file dirname [info script]]/setup.tcl

read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design

# Swap every plain flop for the muxed scan flop with the same pins, scan enable on scan_en
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 10 "swapped $swapped flops for $scan_flop"

# Count what is left unswapped
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 11 "$plain flops or latches have no scan twin"
}

save_stage 1_scan
write_verilog $build_dir/1_scan.v
