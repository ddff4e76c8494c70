source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

make_fake_io_site -name pad_corner_site -width $pad_length -height $pad_length
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset $pad_ring_offset

# pads in their order, spread along each side
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
    set pads {}
    foreach name $pad_order($row) {
        lappend pads [[find_instance $name sg13g2_IOPad*] getName]
    }
    place_pads -row $row -mode uniform $pads
}

# every kit pad has a place in the order
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [string match sg13g2_IOPad* [$master getName]] && ![$inst isPlaced]} {
        error "pad [$inst getName] is in no side's order"
    }
}

place_corners $pad_corner

# the gaps between pads take fillers, so no supply pad abuts another pad
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_supplies
connect_by_abutment

# the supply pads' bond pads are the chip's supply pins
foreach net [dict keys $supply_pins] {
    set port [odb::dbBTerm_create [[ord::get_db_block] findNet $net] $net]
    $port setIoType INOUT
    $port setSigType [[[ord::get_db_block] findNet $net] getSigType]
}

set pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond $bond_pad -offset $bond_pad_offset $pads
remove_io_rows

# the nets between ports and pads carry the board load and get no buffers
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] eq "SIGNAL"} {
        [$port getNet] setDoNotTouch 1
    }
}


save_stage 2_pad_ring
