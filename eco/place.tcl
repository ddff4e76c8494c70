source flow/common.tcl
source flow/scenes.tcl
source eco/held.tcl
open_scenes 1_cones
read_constraints_after_tree
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]
set added [lmap name [split [string trim [read [open $flow_dir/1_cones.added.txt]]] \n] {$block findInst $name}]
set flops [lsearch -all -inline -not [lmap inst $added {expr {[[$inst getMaster] isSequential] ? $inst : 0}}] 0]

# every start cell stays where it is
remove_fillers
set start {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend start $inst
    }
}

# each new cell starts at the mean of the cells that it connects to, placed ones first
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        dict set placed [$inst getName] [centre $inst]
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    set moved [dict create]
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name ne [$inst getName] && [dict exists $placed $name]} {
                    lassign [dict get $placed $name] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set moved [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
    dict for {name point} $moved {
        dict set placed $name $point
    }
}
set xs {}
set ys {}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "[$inst getName] connects to nothing placed"
    }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend xs $x
    lappend ys $y
}

# a site each side of every new cell for its pins' access, and the held nets' Metal1 kept clear
set margin [dbu 100]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set lost [read_lost $flow_dir/1_cones.lost.txt]
set blockages [block_held_metal1 $block $added $window $lost]
puts "place: [llength $blockages] blockages over held Metal1 wires"
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
detailed_placement

# the new flops on leaves of their own, at most 8 sinks a leaf, hung from the register file's tree nets that have
# room under the kit's fanout of 8, so that the new leaves sit as deep in the tree as the register file's own
set max_fanout 8
set parents [dict create]
set leaf_master ""
foreach inst [$block getInsts] {
    if {![string match u_regfile.* [$inst getName]] || [$inst findITerm CLK] eq "NULL" || $inst in $added} {
        continue
    }
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set leaf_master [[$leaf getMaster] getName]
    set parent [[$leaf findITerm A] getNet]
    set loads [expr {[llength [$parent getITerms]] - 1}]
    if {$loads < $max_fanout} {
        dict set parents [$parent getName] [expr {$max_fanout - $loads}]
    }
}
puts "place: [dict size $parents] tree nets above the register file's leaves have room"

proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# groups of at most 8 by halving along the longer side
proc split_groups {flops} {
    if {[llength $flops] <= $::max_fanout} {
        return [list $flops]
    }
    set xs [lmap flop $flops {lindex [centre $flop] 0}]
    set ys [lmap flop $flops {lindex [centre $flop] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
    }} $axis] $flops]
    set half [expr {(([llength $sorted] + $::max_fanout - 1) / $::max_fanout + 1) / 2 * $::max_fanout}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]
}

set leaves 0
foreach group [split_groups $flops] {
    set xs [lmap flop $group {lindex [centre $flop] 0}]
    set ys [lmap flop $group {lindex [centre $flop] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    dict for {name room} $parents {
        if {$room < 1} {
            continue
        }
        lassign [net_centre [$block findNet $name]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no tree net has room for another leaf"
    }
    dict incr parents $best -1
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_master] "eco_clkbuf_leaf_$leaves"]
    set net [odb::dbNet_create $block "eco_clknet_leaf_$leaves"]
    $net setSigType CLOCK
    set parent [$block findNet $best]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach flop $group {
        [$flop findITerm CLK] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_placement_padding -instances [$buffer getName] -left 1 -right 1
    lappend added $buffer
    puts "place: leaf eco_clkbuf_leaf_$leaves ($leaf_master) on $best with [llength $group] flops, [format %.0f [expr {$best_distance / 1000.0}]] um from its net's centre"
    incr leaves
}
detailed_placement

# the new flops join the shortest chain, chain 3, between two of its flops on the core clock's own tree, nearest
# first from the link's first flop, so that the longest chain keeps its length
set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [centre $flop] 0}]] / [llength $flops]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [centre $flop] 1}]] / [llength $flops]}]
set net [[find_instance [lindex $scan_in_pads 3] sg13g2_IOPad*] findITerm p2c]
set net [$net getNet]
# the next flop or lockup latch of a chain, through the buffers, inverter pairs and delay cells that repair put on
# the scan path
proc chain_next {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
                return $inst
            }
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$pin eq "A" && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set chain {}
while {[set next [chain_next $net]] ne ""} {
    lappend chain $next
    set net [[$next findITerm Q] getNet]
}
puts "place: chain 3 holds [llength $chain] flops and latches"
set link ""
foreach previous [lrange $chain 0 end-1] inst [lrange $chain 1 end] {
    if {[$previous findITerm SCD] eq "NULL" || [$inst findITerm SCD] eq "NULL"
        || [[$inst findITerm SCD] getNet] ne [[$previous findITerm Q] getNet]} {
        continue
    }
    if {![string match clknet_leaf_*_clock_tap_* [[[$previous findITerm CLK] getNet] getName]]
        || ![string match clknet_leaf_*_clock_tap_* [[[$inst findITerm CLK] getNet] getName]]} {
        continue
    }
    lassign [centre $previous] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$link eq "" || $distance < $link_distance} {
        set link [list $previous $inst]
        set link_distance $distance
    }
}
if {$link eq ""} {
    error "chain 3 has no link between two flops of the core clock's tree"
}
lassign $link first last
set from [[$first findITerm Q] getNet]
set rest $flops
set order {}
while {[llength $rest]} {
    lassign [centre [[$from getFirstOutput] getInst]] x y
    set next [lindex [lsort -integer -command [list apply {{x y a b} {
        lassign [centre $a] ax ay
        lassign [centre $b] bx by
        expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y))}
    }} $x $y] $rest] 0]
    set rest [lsearch -all -inline -not -exact $rest $next]
    [$next findITerm SCD] connect $from
    set from [[$next findITerm Q] getNet]
    lappend order [$next getName]
}
[$last findITerm SCD] disconnect
[$last findITerm SCD] connect $from
puts "place: [llength $order] new flops in chain 3 from [$first getName] to [$last getName], [format %.0f [expr {$link_distance / 1000.0}]] um from their centre"

unblock $blockages
foreach inst $start {
    $inst setPlacementStatus PLACED
}
connect_supplies
check_placement -verbose

set report [open $flow_dir/2_place.added.txt w]
puts $report [join [lmap inst $added {$inst getName}] \n]
close $report
save_stage 2_place
