# placement blockages over the Metal1 wires of the nets that the ECO holds, within a window, so that no new cell is
# legalized onto a held net's Metal1 and shorts it: those wires lie over free sites beside the pins that they reach.
# Clock nets, which are never released, also keep the sites under their Metal2, where a new cell's pins could
# be reached only through them
proc held_net {net added_names lost} {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $lost [$net getName]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $added_names [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}

proc block_held_metal1 {block added window lost} {
    lassign $window x_min y_min x_max y_max
    set added_names [dict create]
    foreach inst $added {
        dict set added_names [$inst getName] 1
    }
    set metal1 [[[ord::get_db] getTech] findLayer Metal1]
    set metal2 [[[ord::get_db] getTech] findLayer Metal2]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set blockages {}
    foreach net [$block getNets] {
        if {![held_net $net $added_names $lost]} {
            continue
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {$layer ne $metal1 && ($layer ne $metal2 || [$net getSigType] ne "CLOCK")} {
                continue
            }
            if {[$shape xMax] < $x_min || [$shape xMin] > $x_max || [$shape yMax] < $y_min || [$shape yMin] > $y_max} {
                continue
            }
            lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $blockages
}

proc unblock {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}

proc read_lost {file} {
    set lost [dict create]
    foreach name [split [string trim [read [open $file]]] \n] {
        dict set lost $name 1
    }
    return $lost
}
