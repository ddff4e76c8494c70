source [file join [file dirname [info script]] common.tcl]
open_stage 6_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# keep-outs: each SRAM with its halo, every fixed cell, the regions and the blockages
lassign $macro_halo halo_x halo_y
set core [$block getCoreArea]
set sram_keepouts {}
set keepouts {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_keepouts [list [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
            [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fixed [llength $keepouts]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $sram_keepouts] SRAMs, $fixed fixed cells, [expr {[llength $keepouts] - $fixed}] regions and blockages"
set keepouts [concat $sram_keepouts $keepouts]

# the cluster, a few rows of cells from the left, bottom row first
# A free site follows each cell, because a metal change puts neighbouring pins on different nets and the router
# found no legal Metal1 access between two abutted spare gates once one of them was connected.
set shape $spare_cluster
set gap [[[lindex [$block getRows] 0] getSite] getWidth]
set width 0
foreach line $shape {
    set length 0
    foreach cell $line {
        incr length [expr {[[$db findMaster $cell] getWidth] + $gap}]
    }
    set width [expr {max($width, $length)}]
}
set spare_ties [dict create [lindex $tie_high 0] high [lindex $tie_low 0] low]

# free stretches of each level of rows, bottom to top
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set origin [$core xMin]
set found {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend found [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set levels {}
foreach bottom [lsort -integer [dict keys $found]] {
    set spans {}
    foreach entry [lsort -integer -index 0 [dict get $found $bottom]] {
        lappend spans [lrange $entry 0 1]
    }
    lappend levels [list $bottom [lindex $entry 2] [lindex $entry 3] $spans]
}

proc cut_spans {spans left right} {
    set kept {}
    foreach span $spans {
        lassign $span from to
        if {$right <= $from || $left >= $to} {
            lappend kept $span
            continue
        }
        if {$left > $from} {
            lappend kept [list $from $left]
        }
        if {$right < $to} {
            lappend kept [list $right $to]
        }
    }
    return $kept
}

proc common_spans {spans others} {
    set common {}
    foreach span $spans {
        foreach other $others {
            set from [expr {max([lindex $span 0], [lindex $other 0])}]
            set to [expr {min([lindex $span 1], [lindex $other 1])}]
            if {$to > $from} {
                lappend common [list $from $to]
            }
        }
    }
    return $common
}

proc block_out {box} {
    lassign $box left bottom right top
    set cut {}
    foreach level $::levels {
        lassign $level level_bottom level_top orient spans
        if {$bottom < $level_top && $top > $level_bottom} {
            set spans [cut_spans $spans $left $right]
        }
        lappend cut [list $level_bottom $level_top $orient $spans]
    }
    set ::levels $cut
}

foreach box $keepouts {
    block_out $box
}

# the legal spot nearest a point for the whole cluster, inside the window if one is given: its first level and x
proc nearest_spot {x y {window {}}} {
    set best {}
    set height [llength $::shape]
    for {set first 0} {$first + $height <= [llength $::levels]} {incr first} {
        set bottom [lindex $::levels $first 0]
        set spans [lindex $::levels $first 3]
        for {set index 1} {$index < $height} {incr index} {
            set level [lindex $::levels [expr {$first + $index}]]
            if {[lindex $level 0] != [lindex $::levels [expr {$first + $index - 1}] 1]} {
                set spans {}
            }
            set spans [common_spans $spans [lindex $level 3]]
        }
        set top [lindex $::levels [expr {$first + $height - 1}] 1]
        if {[llength $window]} {
            if {$bottom < [lindex $window 1] || $top > [lindex $window 3]} {
                continue
            }
            set spans [common_spans $spans [list [list [lindex $window 0] [lindex $window 2]]]]
        }
        foreach span $spans {
            lassign $span from to
            set lowest [expr {$::origin + (($from - $::origin + $::site - 1) / $::site) * $::site}]
            set highest [expr {$::origin + (($to - $::width - $::origin) / $::site) * $::site}]
            if {$highest < $lowest} {
                continue
            }
            set left [expr {min(max($x - $::width / 2, $lowest), $highest)}]
            set left [expr {$::origin + (($left - $::origin) / $::site) * $::site}]
            set cost [expr {abs($left + $::width / 2 - $x) + abs(($bottom + $top) / 2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $first $left]
            }
        }
    }
    return [lrange $best 1 2]
}

# the ungated core clock, as the reference registers see it
set clock_nets {}
foreach inst [$block getInsts] {
    if {[string match $spare_clock_registers [$inst getName]]} {
        dict set clock_nets [[$inst findITerm CLK] getNet] 1
    }
}
if {[dict size $clock_nets] != 1} {
    error "the registers $spare_clock_registers are on [dict size $clock_nets] clock nets, not one"
}
set clock [lindex [dict keys $clock_nets] 0]
set scan_enable [[[find_instance $scan_enable_pad sg13g2_IOPad*] findITerm p2c] getNet]
puts "spares: clock [$clock getName], scan enable [$scan_enable getName]"

# one cluster: cells from the left, every input tied to the cluster's own tie cells but the flop's
# clock, scan enable and scan input, which its own Q holds until the chains are stitched
set clusters {}
set listing {}
proc add_cluster {first left} {
    set prefix [format spare%02d [llength $::clusters]]
    set used {}
    set members {}
    foreach line $::shape level [lrange $::levels $first [expr {$first + [llength $::shape] - 1}]] {
        lassign $level bottom top orient
        set x $left
        foreach cell $line {
            set master [$::db findMaster $cell]
            set kind [string map {sg13g2_ ""} $cell]
            set index [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
            dict set used $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $::block $master ${prefix}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $x $bottom
            $inst setPlacementStatus FIRM
            incr x [expr {[$master getWidth] + $::gap}]
            lappend members $inst
            lappend ::listing [format "%s %s %.3f %.3f %s" [$inst getName] $cell \
                [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] [dict get $::def_orients $orient]]
        }
    }

    # tie nets, each held to the fanout limit
    set ties {high {} low {}}
    set loads {high {} low {}}
    foreach inst $members {
        set master [[$inst getMaster] getName]
        foreach {level setting} [list high $::tie_high low $::tie_low] {
            if {$master eq [lindex $setting 0]} {
                set net [odb::dbNet_create $::block [$inst getName]_net]
                [$inst findITerm [lindex $setting 1]] connect $net
                dict lappend ties $level $net
            }
        }
    }
    foreach inst $members {
        if {[dict exists $::spare_ties [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            switch -- [[$iterm getMTerm] getName] {
                CLK {$iterm connect $::clock}
                SCE {$iterm connect $::scan_enable}
                SCD {$iterm connect [odb::dbNet_create $::block [$inst getName]_Q]}
                RESET_B {dict lappend loads high $iterm}
                default {dict lappend loads low $iterm}
            }
        }
        set scan_input [$inst findITerm SCD]
        if {$scan_input ne "NULL"} {
            [$inst findITerm Q] connect [$scan_input getNet]
        }
    }
    foreach level {high low} {
        set nets [dict get $ties $level]
        set pins [dict get $loads $level]
        if {[llength $pins] > [llength $nets] * $::spare_tie_fanout} {
            error "$prefix: [llength $pins] inputs tied $level over [llength $nets] tie cells"
        }
        foreach iterm $pins {
            set net [lindex $nets [expr {[lsearch -exact $pins $iterm] / $::spare_tie_fanout}]]
            $iterm connect $net
        }
        foreach net $nets {
            $net setDoNotTouch 1
        }
    }

    # the flop stays free for the tree builder
    foreach inst $members {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    set bottom [lindex $::levels $first 0]
    set top [lindex $::levels [expr {$first + [llength $::shape] - 1}] 1]
    block_out [list $left $bottom [expr {$left + $::width}] $top]
    lappend ::clusters [list $prefix [expr {$left + $::width / 2}] [expr {($bottom + $top) / 2}]]
}

proc place_cluster {x y {window {}}} {
    set spot [nearest_spot $x $y $window]
    if {![llength $spot]} {
        return 0
    }
    add_cluster {*}$spot
    return 1
}

# enclosed channels: the rows between two SRAM keep-outs that face each other closer than the pitch
set pitch [dbu $spare_pitch]
set channels {}
foreach first $sram_keepouts {
    lassign $first first_left first_bottom first_right first_top
    foreach second $sram_keepouts {
        lassign $second second_left second_bottom second_right second_top
        set left [expr {max($first_left, $second_left, [$core xMin])}]
        set right [expr {min($first_right, $second_right, [$core xMax])}]
        if {$right > $left && $second_bottom > $first_top && $second_bottom - $first_top < $pitch} {
            lappend channels [list $left $first_top $right $second_bottom]
        }
        set bottom [expr {max($first_bottom, $second_bottom, [$core yMin])}]
        set top [expr {min($first_top, $second_top, [$core yMax])}]
        if {$top > $bottom && $second_left > $first_right && $second_left - $first_right < $pitch} {
            lappend channels [list $first_right $bottom $second_left $top]
        }
    }
}

# channels in line, split only by a gap between SRAMs, are one
set merged {}
foreach channel $channels {
    lassign $channel left bottom right top
    set joined 0
    for {set index 0} {$index < [llength $merged]} {incr index} {
        lassign [lindex $merged $index] other_left other_bottom other_right other_top
        set across [expr {$bottom == $other_bottom && $top == $other_top
            && max($left, $other_left) - min($right, $other_right) < $pitch}]
        set upward [expr {$left == $other_left && $right == $other_right
            && max($bottom, $other_bottom) - min($top, $other_top) < $pitch}]
        if {$across || $upward} {
            lset merged $index [list [expr {min($left, $other_left)}] [expr {min($bottom, $other_bottom)}] \
                [expr {max($right, $other_right)}] [expr {max($top, $other_top)}]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend merged $channel
    }
}

# clusters along each channel, no further apart than the pitch
foreach channel $merged {
    lassign $channel left bottom right top
    set along [expr {max($right - $left, $top - $bottom)}]
    set count [expr {max(1, int(ceil(double($along) / $pitch)))}]
    set placed 0
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {($index + 0.5) / $count}]
        if {$right - $left >= $top - $bottom} {
            set x [expr {round($left + $share * ($right - $left))}]
            set y [expr {($bottom + $top) / 2}]
        } else {
            set x [expr {($left + $right) / 2}]
            set y [expr {round($bottom + $share * ($top - $bottom))}]
        }
        incr placed [place_cluster $x $y $channel]
    }
    puts [format "spares: channel (%.1f, %.1f) to (%.1f, %.1f), %d clusters" \
        [microns $left] [microns $bottom] [microns $right] [microns $top] $placed]
}
set channel_clusters [llength $clusters]

# a checkerboard grid fills the rest, every other point of a square grid of the pitch, so that no place in open
# rows lies further than a pitch from a point along the rows and columns; a point whose spot lies far inside an
# SRAM, or near a cluster, is left out
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set line 0} {$line <= $lines} {incr line} {
    for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
        set x [expr {[$core xMin] + $column * [$core dx] / $columns}]
        set y [expr {[$core yMin] + $line * [$core dy] / $lines}]
        set spot [nearest_spot $x $y]
        if {![llength $spot]} {
            continue
        }
        lassign $spot first left
        set spot_x [expr {$left + $width / 2}]
        set spot_y [expr {([lindex $levels $first 0] + [lindex $levels [expr {$first + [llength $shape] - 1}] 1]) / 2}]
        set skip [expr {abs($spot_x - $x) + abs($spot_y - $y) > $pitch / 2}]
        foreach cluster $clusters {
            if {abs([lindex $cluster 1] - $spot_x) + abs([lindex $cluster 2] - $spot_y) < $pitch / 2} {
                set skip 1
            }
        }
        if {!$skip} {
            add_cluster $first $left
        }
    }
}
set grid_clusters [expr {[llength $clusters] - $channel_clusters}]

# routes on a grid of 8 um around the SRAM keep-outs, up, down, left and right
set step [dbu 8]
set route_columns [expr {[$core dx] / $step + 1}]
set route_lines [expr {[$core dy] / $step + 1}]
set open {}
for {set line 0} {$line < $route_lines} {incr line} {
    set y [expr {[$core yMin] + $line * $step + $step / 2}]
    for {set column 0} {$column < $route_columns} {incr column} {
        set x [expr {[$core xMin] + $column * $step + $step / 2}]
        set free 1
        foreach box $sram_keepouts {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set free 0
                break
            }
        }
        lappend open $free
    }
}

# the open grid point nearest a place
proc route_node {x y} {
    set column [expr {min(max(($x - [$::core xMin]) / $::step, 0), $::route_columns - 1)}]
    set line [expr {min(max(($y - [$::core yMin]) / $::step, 0), $::route_lines - 1)}]
    for {set reach 0} {$reach < $::route_columns} {incr reach} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            foreach dx [lsort -unique [list [expr {$reach - abs($dy)}] [expr {abs($dy) - $reach}]]] {
                set node [expr {($line + $dy) * $::route_columns + $column + $dx}]
                if {$column + $dx >= 0 && $column + $dx < $::route_columns && $line + $dy >= 0
                    && $line + $dy < $::route_lines && [lindex $::open $node]} {
                    return $node
                }
            }
        }
    }
    error "no open grid point"
}

proc route_distances {} {
    set distance [lrepeat [llength $::open] [llength $::open]]
    set queue {}
    foreach cluster $::clusters {
        set node [route_node [lindex $cluster 1] [lindex $cluster 2]]
        lset distance $node 0
        lappend queue $node
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set node [lindex $queue $head]
        set next [expr {[lindex $distance $node] + 1}]
        set column [expr {$node % $::route_columns}]
        set neighbours [list [expr {$node - $::route_columns}] [expr {$node + $::route_columns}]]
        if {$column > 0} {
            lappend neighbours [expr {$node - 1}]
        }
        if {$column < $::route_columns - 1} {
            lappend neighbours [expr {$node + 1}]
        }
        foreach neighbour $neighbours {
            if {$neighbour >= 0 && $neighbour < [llength $::open] && [lindex $::open $neighbour]
                && [lindex $distance $neighbour] > $next} {
                lset distance $neighbour $next
                lappend queue $neighbour
            }
        }
    }
    return $distance
}

# every place in the rows, 8 um apart
set places {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        dict set places [route_node $x [$box yMin]] [list $x [$box yMin]]
    }
}

# where the grid leaves a place in the rows further than a pitch by route from every cluster, the place furthest
# away gets a cluster of its own, within the spare area
set area 0
foreach cell [concat {*}$shape] {
    set master [$db findMaster $cell]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
while {1} {
    set distance [route_distances]
    set worst 0
    dict for {node place} $places {
        if {[lindex $distance $node] > $worst} {
            set worst [lindex $distance $node]
            set furthest $place
        }
    }
    if {$worst * $step <= $pitch || ([llength $clusters] + 1) * $area > $spare_area_limit} {
        break
    }
    place_cluster {*}$furthest
}

puts [format "spares: %d clusters, %d along channels, %d on the grid and %d at the places furthest away" \
    [llength $clusters] $channel_clusters $grid_clusters [expr {[llength $clusters] - $channel_clusters - $grid_clusters}]]
puts [format "spares: %d cells, %.0f um2; every place in the rows lies within %.0f um of a cluster by route" \
    [llength $listing] [expr {$area * [llength $clusters]}] [microns [expr {$worst * $step}]]]
if {![llength $clusters]} {
    error "no spare cluster fits the core"
}

# the list that later stages and the spares check hold the layout to
set stream [open $flow_dir/spares.txt w]
puts $stream [join $listing \n]
close $stream

connect_supplies
save_stage 6_1_spares
