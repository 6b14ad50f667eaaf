source flow/settings.tcl

open_stage floorplan
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# The scan twin has the pins of the flop and SCD and SCE besides, which the
# database cannot swap in place: the flop is made again under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![dict exists $scan_twin [$master getName]]} {
        if {[$master isSequential] && ![$master isBlock] && [$master getName] ni [dict values $scan_twin]
            && ![string match *gcp_* [$master getName]]} {
            error "no scan twin for $name ([$master getName])"
        }
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

save_stage scan
