source flow/common.tcl
source flow/scenes.tcl

# the routed layout with both corners' views, as the flow's stages open a database
foreach corner {slow fast} {
    foreach file $corner_libraries($corner) {
        read_liberty $file
    }
}
foreach file $lef_files {
    read_lef $file
}
read_def $flow_dir/4_cleanup.def
foreach {mode file} $mode_constraints {
    read_sdc -mode $mode $file
}
foreach {mode file} $mode_constraints {
    foreach corner {slow fast} {
        define_scene ${corner}_$mode -mode $mode -liberty $corner_libraries($corner)
    }
}
set_mode func
source $wire_rc
set_dont_use $dont_use
read_constraints_after_tree
set_thread_count $threads
set block [ord::get_db_block]

# slew and timing on sign-off's parasitics of the routed wires, one file a corner, since the new logic's long wires
# on small cells lose most at the maximum RC that sign-off reads at the slow corner
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    set spef $::env(ECO_PARASITICS)/$file
    if {![file exists $spef]} {
        error "no parasitics at $spef"
    }
    foreach mode {func shift} {
        read_spef -corner ${corner}_$mode $spef
    }
}
report_scenes routed

# start cells and the nets that the change left alone stay as they are, so that repair sizes and buffers the new
# logic alone
set start [dict create]
foreach name [split [string trim [read [open $flow_dir/3_repair.start.txt]]] \n] {
    dict set start $name 1
}
set ours [dict create]
foreach file [list $flow_dir/4_route.nets.txt $flow_dir/4_cleanup.moved.txt] {
    foreach name [split [string trim [read [open $file]]] \n] {
        dict set ours $name 1
    }
}
set before [dict create]
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $start [$inst getName]]} {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
foreach net [$block getNets] {
    if {(![dict exists $ours [$net getName]] || [$net getSigType] eq "CLOCK") && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

global_route -start_incremental
repair_design -max_wire_length $repeater_length
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -skip_pin_swap
detailed_placement

# no start cell moved, resized or removed; the nets of cells that are new, resized or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        if {[list [[$inst getMaster] getName] [$inst getLocation]] ne [dict get $before $name]} {
            error "repair moved or resized the start cell $name"
        }
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        continue
    }
    if {[dict exists $before $name] && [list [[$inst getMaster] getName] [$inst getLocation]] eq [dict get $before $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach name [dict keys $before] {
    if {![dict exists $start $name] && [$block findInst $name] eq "NULL"} {
        puts "timing: repair removed $name"
    }
}

# the new clock leaves against the tree's aim at the slow corner, on sign-off's parasitics, which still hold for
# their nets since no clock net is repaired or routed again
source eco/leaf_clock.tcl
set over [check_new_leaf_slews $block slow_func 0.15]
if {$over} {
    error "$over new clock leaves over the tree's aim of 0.15 ns at the slow corner"
}
foreach name [dict keys $touched] {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        error "repair touched the clock net $name"
    }
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    if {[$block findNet [$net getName]] ne "NULL"} {
        $net setDoNotTouch 0
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set list [open $flow_dir/4_timing.nets.txt w]
puts $list [join [dict keys $touched] \n]
close $list
puts "timing: [dict size $touched] nets of new, resized or moved cells to route again"
global_route -end_incremental -congestion_report_file $flow_dir/4_timing.congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_dir/4_timing.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set markers [regexp -all {violation type:} [read [open $flow_dir/4_timing.drc.rpt]]]
if {$markers > 0} {
    error "$markers markers left after the timing repair"
}
if {[check_antennas] > 0} {
    error "antenna violations after the timing repair"
}
connect_supplies
write_def $flow_dir/4_timing.def
