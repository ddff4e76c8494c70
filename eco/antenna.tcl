source flow/common.tcl

# a diode beside each gate input of the nets that broke an antenna rule in an earlier routing pass
read_libraries
read_db $flow_dir/3_repair.odb
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
set added {}
foreach name [split [string trim [read [open $::env(ECO_ANTENNA_NETS)]]] \n] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq $diode} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set cell [odb::dbInst_create $block $diode "eco_antenna_$count"]
        [$cell findITerm A] connect $net
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        lappend added $cell
        incr count
    }
}
puts "antenna: $count diodes"

# only the diodes move, into free sites
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
connect_supplies
check_placement -verbose
write_def $flow_dir/3_antenna.def
