source flow/common.tcl
source flow/scenes.tcl
source eco/held.tcl
open_scenes 2_place
read_constraints_after_tree
set_thread_count $threads

set block [ord::get_db_block]
set added [lmap name [split [string trim [read [open $flow_dir/2_place.added.txt]]] \n] {$block findInst $name}]
set grouped [dict create]
foreach name [split [string trim [read [open $flow_dir/2_place.grouped.txt]]] \n] {
    dict set grouped $name 1
}

# the start cells are neither moved nor resized, and the nets that the change leaves alone keep their wires,
# so that repair works with new cells on the changed nets only. The new flops and leaf buffers, placed as groups
# around their leaves, are held as start cells from here, with their clock nets
set changed_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
            dict set changed_nets [[$iterm getNet] getName] 1
        }
    }
}
set held_cells {}
set held_nets {}
set start_places [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $added || [dict exists $grouped [$inst getName]]} {
        dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "repair: [dict size $changed_nets] changed nets, [llength $added] new cells"

# the start cells locked by name from here, since repair legalizes its own cells as it goes
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

estimate_parasitics -placement
report_scenes placed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/3_repair.before.drv.txt

repair_design -max_wire_length $repeater_length
repair_timing -setup -setup_margin 0.5 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -skip_pin_swap

# the repair's own cells take free sites
set new_cells [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {expr {[dict exists $start_places [$inst getName]] ? "" : $inst}}] ""]
set xs [lmap inst $new_cells {[$inst getBBox] xMin}]
set ys [lmap inst $new_cells {[$inst getBBox] yMin}]
set margin [dbu 100]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set blockages [block_held_metal1 $block $new_cells $window [read_lost $flow_dir/1_cones.lost.txt]]
set_placement_padding -instances [lmap inst $new_cells {$inst getName}] -left 1 -right 1
detailed_placement
unblock $blockages
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    if {[$block findNet [$net getName]] ne "NULL"} {
        $net setDoNotTouch 0
    }
}
# no start cell moved, resized or removed
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "repair removed the start cell $name"
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
        error "repair moved or resized the start cell $name: $place, now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]"
    }
}
set list [open $flow_dir/3_repair.start.txt w]
puts $list [join [dict keys $start_places] \n]
close $list
connect_supplies
check_placement -verbose

estimate_parasitics -placement
report_scenes repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/3_repair.drv.txt
save_stage 3_repair
