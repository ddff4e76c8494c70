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
# each register field's flops as one group around its own clock leaf, since a field's bits share its adder's cone:
# the group takes the free sites nearest its flops' mean within a window that keeps their centres within the
# register file leaves' median spread on the frozen layout, and its leaf buffer the free site nearest the flops'
# centre
set group_window [list [dbu 33] [dbu 34]]
set leaf_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_aim 0.15
set max_fanout 8
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

# free sites of the rows that cross a box, a string of 0 and 1 per row, with every placed cell, blockage and
# padding of a site either side of each new cell counted as taken
proc site_map {box} {
    global block rows site_width
    lassign $box x_min y_min x_max y_max
    set map [dict create]
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y_min || [$row_box yMax] > $y_max || [$row_box xMax] < $x_min || [$row_box xMin] > $x_max} {
            continue
        }
        set origin [lindex [$row getOrigin] 0]
        set first [expr {max(0, ($x_min - $origin + $site_width - 1) / $site_width)}]
        set last [expr {min([$row getSiteCount], ($x_max - $origin) / $site_width)}]
        if {$last <= $first} {
            continue
        }
        dict set map [$row getName],$origin [list $row $origin $first [string repeat 0 [expr {$last - $first}]] [$row_box yMin]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {LOCKED FIRM}} {
            lappend taken [$inst getBBox] [expr {[$inst getPlacementStatus] eq "FIRM" ? 1 : 0}]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend taken [$blockage getBBox] 0
    }
    foreach {item padding} $taken {
        dict for {key entry} $map {
            lassign $entry row origin first sites y
            if {[$item yMax] <= $y || [$item yMin] >= $y + $::row_height} {
                continue
            }
            set from [expr {max(0, ([$item xMin] - $origin) / $site_width - $first - $padding)}]
            set to [expr {min([string length $sites], ([$item xMax] - $origin + $site_width - 1) / $site_width - $first + $padding)}]
            if {$to > $from} {
                set sites [string replace $sites $from [expr {$to - 1}] [string repeat 1 [expr {$to - $from}]]]
                dict set map $key [list $row $origin $first $sites $y]
            }
        }
    }
    return $map
}

# slots of a width in sites, with a free site either side, packed along each row of the map inside a box
proc slots {map box width} {
    lassign $box x_min y_min x_max y_max
    set found {}
    set run [string repeat 0 [expr {$width + 2}]]
    dict for {key entry} $map {
        lassign $entry row origin first sites y
        if {$y < $y_min || $y + $::row_height > $y_max} {
            continue
        }
        set from [expr {max(0, ($x_min - $origin + $::site_width - 1) / $::site_width - $first)}]
        set to [expr {($x_max - $origin) / $::site_width - $first}]
        set at [string first $run $sites $from]
        while {$at >= 0 && $at + $width + 2 <= $to} {
            lappend found [list [expr {$origin + ($first + $at + 1) * $::site_width}] $y $row]
            set at [string first $run $sites [expr {$at + $width + 2}]]
        }
    }
    return $found
}

proc place_at {inst slot map} {
    lassign $slot x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc sites_of {master} {
    expr {([$master getWidth] + $::site_width - 1) / $::site_width}
}

# more than 8 flops a field are halved along the longer side of their box
proc split_groups {flops} {
    if {[llength $flops] <= $::max_fanout} {
        return [list $flops]
    }
    set xs [lmap flop $flops {lindex [dict get $::placed [$flop getName]] 0}]
    set ys [lmap flop $flops {lindex [dict get $::placed [$flop getName]] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [dict get $::placed [$a getName]] $axis] - [lindex [dict get $::placed [$b getName]] $axis]}
    }} $axis] $flops]
    set half [expr {(([llength $sorted] + $::max_fanout - 1) / $::max_fanout + 1) / 2 * $::max_fanout}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]
}

set groups [dict create]
foreach flop $flops {
    set key [regsub {\\?\[[0-9]+\\?\][^\[]*$} [$flop getName] ""]
    dict lappend groups $key $flop
}
set leaf_buffers {}
set grouped {}
set search [dbu 150]
set step [dbu 2]
set leaves 0
dict for {key members} $groups {
    foreach group [split_groups $members] {
        lassign [list 0 0] sum_x sum_y
        foreach flop $group {
            lassign [dict get $placed [$flop getName]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        lassign $group_window window_width window_height
        set window_width [expr {$window_width + [tcl::mathfunc::max {*}[lmap flop $group {[$flop getMaster] getWidth}]]}]
        set window_height [expr {$window_height + $row_height}]
        set map [site_map [list [expr {$centre_x - $search - $window_width}] [expr {$centre_y - $search - $window_height}] \
            [expr {$centre_x + $search + $window_width}] [expr {$centre_y + $search + $window_height}]]]
        set flop_sites [tcl::mathfunc::max {*}[lmap flop $group {sites_of [$flop getMaster]}]]
        set leaf_sites [sites_of [$db findMaster [lindex $leaf_masters 2]]]

        # the nearest window, by rings of windows around the flops' mean, with room for the group and its leaf
        set chosen ""
        set most 0
        for {set ring 0} {$ring * $step <= $search && $chosen eq ""} {incr ring} {
            for {set i -$ring} {$i <= $ring && $chosen eq ""} {incr i} {
                for {set j -$ring} {$j <= $ring && $chosen eq ""} {incr j} {
                    if {max(abs($i), abs($j)) != $ring} {
                        continue
                    }
                    set x [expr {$centre_x + $i * $step}]
                    set y [expr {$centre_y + $j * $step}]
                    set box [list [expr {$x - $window_width / 2}] [expr {$y - $window_height / 2}] \
                        [expr {$x + $window_width / 2}] [expr {$y + $window_height / 2}]]
                    set free [slots $map $box $flop_sites]
                    set most [expr {max($most, [llength $free])}]
                    if {[llength $free] < [llength $group]} {
                        continue
                    }
                    set free [lsort -integer -command [list apply {{x y a b} {
                        expr {(abs([lindex $a 0] - $x) + abs([lindex $a 1] - $y)) - (abs([lindex $b 0] - $x) + abs([lindex $b 1] - $y))}
                    }} $x $y] $free]
                    set used [lsort -integer -index 1 [lrange $free 0 [expr {[llength $group] - 1}]]]
                    set leaf_map $map
                    foreach slot $used {
                        lassign $slot slot_x slot_y
                        dict for {row_key entry} $leaf_map {
                            lassign $entry row origin first sites row_y
                            if {$row_y == $slot_y && $slot_x >= $origin + $first * $site_width
                                && $slot_x < $origin + ($first + [string length $sites]) * $site_width} {
                                set from [expr {($slot_x - $origin) / $site_width - $first - 1}]
                                set to [expr {min([string length $sites], $from + $flop_sites + 2)}]
                                set from [expr {max(0, $from)}]
                                set sites [string replace $sites $from [expr {$to - 1}] [string repeat 1 [expr {$to - $from}]]]
                                dict set leaf_map $row_key [list $row $origin $first $sites $row_y]
                            }
                        }
                    }
                    set flops_x [expr {[tcl::mathop::+ {*}[lmap slot $used {lindex $slot 0}]] / [llength $used] + $flop_sites * $site_width / 2}]
                    set flops_y [expr {[tcl::mathop::+ {*}[lmap slot $used {lindex $slot 1}]] / [llength $used] + $row_height / 2}]
                    set leaf_slots [slots $leaf_map $box $leaf_sites]
                    if {![llength $leaf_slots]} {
                        continue
                    }
                    set leaf_slot [lindex [lsort -integer -command [list apply {{x y a b} {
                        expr {(abs([lindex $a 0] - $x) + abs([lindex $a 1] - $y)) - (abs([lindex $b 0] - $x) + abs([lindex $b 1] - $y))}
                    }} $flops_x $flops_y] $leaf_slots] 0]
                    set chosen [list $x $y $used $leaf_slot]
                }
            }
        }
        if {$chosen eq ""} {
            error "no window of [join [lmap size $group_window {expr {$size / 1000.0}}] { x }] um between flop centres within [expr {$search / 1000}] um of $key has room for [llength $group] flops and a leaf (at most $most flop slots)"
        }
        lassign $chosen x y used leaf_slot

        # flops on the slots nearest the window's centre in the order of their cones, the leaf on the free site
        # nearest the flops' centre
        set sorted [lsort -integer -command [list apply {{a b} {
            expr {[lindex [dict get $::placed [$a getName]] 1] - [lindex [dict get $::placed [$b getName]] 1]}
        }}] $group]
        foreach flop $sorted slot $used {
            place_at $flop $slot $map
        }

        set buffer [odb::dbInst_create $block [$db findMaster [lindex $leaf_masters 0]] "eco_clkbuf_leaf_$leaves"]
        set net [odb::dbNet_create $block "eco_clknet_leaf_$leaves"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach flop $group {
            [$flop findITerm CLK] connect $net
        }
        place_at $buffer $leaf_slot $map
        lappend leaf_buffers $buffer
        lappend grouped {*}$group $buffer
        lappend added $buffer
        puts [format "place: leaf eco_clkbuf_leaf_%d for %s, %d flops in a window at %.1f %.1f um, %.1f um from their mean" \
            $leaves $key [llength $group] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
            [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / 1000.0}]]
        incr leaves
    }
}

# each leaf hangs from the register file's tree net with room under the kit's fanout of 8 nearest to it, so that
# the new leaves sit as deep in the tree as the register file's own
set parents [dict create]
foreach inst [$block getInsts] {
    if {![string match u_regfile.* [$inst getName]] || [$inst findITerm CLK] eq "NULL" || $inst in $added} {
        continue
    }
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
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

foreach buffer $leaf_buffers {
    lassign [centre $buffer] x y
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
    [$buffer findITerm A] connect [$block findNet $best]
    puts [format "place: %s on %s, %.0f um from its net's centre" [$buffer getName] $best [expr {$best_distance / 1000.0}]]
}

# each leaf's cell is the smallest of the tree's buffers that meets the tree's aim at the slow corner, as the tree
# builder sizes its own leaves; the slot has room for the third
source eco/leaf_clock.tcl
estimate_parasitics -placement
foreach buffer $leaf_buffers {
    set net [[$buffer findITerm X] getNet]
    foreach master $leaf_masters {
        $buffer swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set slew [pins_worst_slew [leaf_sink_pins $net] slow_func]
        if {$slew <= $leaf_aim} {
            break
        }
    }
    lassign [leaf_spread $net] width height offset
    puts [format "place: %s %s, estimated clock slew %.3f ns at slow, flops spread %.1f x %.1f um, offset %.1f um" \
        [$buffer getName] $master $slew $width $height $offset]
    if {$slew > $leaf_aim} {
        error "[$buffer getName] misses the tree's aim of $leaf_aim ns with every buffer"
    }
}

# the groups stay where they are from here, and the cones take free sites around them
foreach inst $grouped {
    $inst setPlacementStatus LOCKED
}
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
detailed_placement
foreach inst $grouped {
    $inst setPlacementStatus PLACED
}
set list [open $flow_dir/2_place.grouped.txt w]
puts $list [join [lmap inst $grouped {$inst getName}] \n]
close $list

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
