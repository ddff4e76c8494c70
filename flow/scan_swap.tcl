source [file join [file dirname [info script]] common.tcl]
open_stage 3_macros

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[[find_instance $scan_enable_pad sg13g2_IOPad*] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
    error "the scan_en pad drives no net"
}

# every flop becomes its scan twin under the same name; its own Q holds the scan input until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swaps $master]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swaps $master]] "$name.scan"]
    odb::dbInst_destroy $inst
    $scan rename $name
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $pins Q]
    incr swapped
}
puts "swapped $swapped flops for scan flops"

# a flop left without a scan twin would break a chain
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ni [dict values $scan_swaps]
        && [$master getName] ne $scan_gate} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}

# every clock gate opens in shift
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_gate} {
        set pin [$inst findITerm SCE]
        if {[$pin getNet] ne $scan_enable} {
            $pin disconnect
            $pin connect $scan_enable
        }
    }
}

connect_supplies
save_stage 4_scan_swap
