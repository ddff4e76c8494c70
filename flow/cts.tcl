source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_scenes 8_detail_place
set_thread_count $threads
routing_layers
estimate_parasitics -placement
report_scenes placed

set block [ord::get_db_block]
set db [ord::get_db]

# hand-placed clock cells keep 15 um from the macros and 10 um inside the core
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[microns [$box xMin]] - 15}] [expr {[microns [$box yMin]] - 15}] \
            [expr {[microns [$box xMax]] + 15}] [expr {[microns [$box yMax]] + 15}]]
    }
}
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

proc is_free {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 + 10 || $x > $x1 - 10 || $y < $y0 + 10 || $y > $y1 - 10} {
        return 0
    }
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 0
        }
    }
    return 1
}

# nearest free point on square rings of growing size, 5 um apart
proc free_spot {x y} {
    for {set reach 0} {$reach <= 800} {incr reach 5} {
        set best {}
        for {set step -$reach} {$step <= $reach} {incr step 5} {
            foreach {dx dy} [list $step -$reach $step $reach -$reach $step $reach $step] {
                if {[is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    set distance [expr {hypot($dx, $dy)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
                    }
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    error "no free spot within 800 um of $x $y"
}

proc add_clock_buffer {name location input} {
    set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_16] $name]
    lassign $location x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::clock_cells $inst
    lappend ::clock_nets $output
    return $output
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [microns $x] [microns $y]
}

# each test clock mux beside the pad of the clock that it passes in functional mode
foreach pad_name {u_pad_rx_clk u_pad_tx_clk u_pad_spi_sck} {
    set pad_pin [[find_instance $pad_name sg13g2_IOPad*] findITerm p2c]
    foreach iterm [[$pad_pin getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            lassign [free_spot {*}[pin_location $pad_pin]] x y
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
        }
    }
}

# core_clk trunk from the pad to the core centre, a buf_16 every 750 um at most
set pad [find_instance u_pad_core_clk sg13g2_IOPad*]
set pad_pin [$pad findITerm p2c]
set pad_net [$pad_pin getNet]
set sinks [lsearch -all -inline -not -exact [$pad_net getITerms] $pad_pin]
foreach sink $sinks {
    $sink disconnect
}
lassign $core_box x0 y0 x1 y1
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($y0 + $y1) / 2}]
set clock_cells {}
set clock_nets {}
set start [free_spot {*}[pin_location $pad_pin]]
set span [expr {abs($centre_x - [lindex $start 0]) + abs($centre_y - [lindex $start 1])}]
set stages [expr {max(1, int(ceil($span / 750.0)))}]
set net [add_clock_buffer clock_trunk_0 $start $pad_net]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {[lindex $start 0] + $share * ($centre_x - [lindex $start 0])}]
    set y [expr {[lindex $start 1] + $share * ($centre_y - [lindex $start 1])}]
    set net [add_clock_buffer clock_trunk_$stage [free_spot $x $y] $net]
}
set root $net
puts "core_clk trunk: [expr {$stages + 1}] buffers over [format %.0f $span] um"

# h-tree, a bar across the centre and a tap in the middle of each quadrant
set taps {}
foreach side {west east} sign {-1 1} {
    set bar_x [expr {$centre_x + $sign * ($x1 - $x0) / 4}]
    set bar [add_clock_buffer clock_htree_$side [free_spot $bar_x $centre_y] $root]
    foreach half {south north} sign_y {-1 1} {
        set tap_y [expr {$centre_y + $sign_y * ($y1 - $y0) / 4}]
        dict set taps $half$side [add_clock_buffer clock_tap_$half$side [free_spot $bar_x $tap_y] $bar]
    }
}

# every sink hangs on the tap of its quadrant, the SRAM clock pins and the test clock muxes too
foreach sink $sinks {
    lassign [pin_location $sink] x y
    set quadrant [expr {$y < $centre_y ? "south" : "north"}][expr {$x < $centre_x ? "west" : "east"}]
    $sink connect [dict get $taps $quadrant]
}
dict for {quadrant net} $taps {
    puts "core_clk tap $quadrant: [expr {[llength [$net getITerms]] - 1}] sinks"
}

detailed_placement

# trunk and h-tree on Metal4 and Metal5 at double width and spacing
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach net $clock_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# the tree builder keeps the hand-placed cells and builds below the taps, so the taps stay free
foreach inst $clock_cells {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $clock_nets {
    if {$net ni [dict values $taps]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
# The builder aims at the constraints' clock-path limit unless told, and that limit only clears the board's edge at
# the pads; 0.15 ns at the slow corner keeps the register clock pins near 0.1 ns at typical, inside sign-off's 0.15.
clock_tree_synthesis -buf_list {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -max_skew 0.3 -max_slew 0.15
read_constraints_after_tree
estimate_parasitics -placement
report_scenes tree
report_insertion tree core_clk slow_func

# limits first, with scan_en, which needs its tree in every mode though the constraints hold it constant
repair_design -case_ports -max_wire_length $repeater_length
set scan_net [[[find_instance $scan_enable_pad sg13g2_IOPad*] findITerm p2c] getNet]
set widest 0
set level [list $scan_net]
set depth 0
set buffers 0
while {[llength $level]} {
    incr depth
    set next {}
    foreach net $level {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    set level $next
}
puts "scan_en tree: $buffers buffers and inverters in $depth levels, fanout at most $widest"

# register and macro clock pins below a net of the tree
proc tree_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set outputs [lmap output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {![sta::is_clock [sta::db_to_sta_pin $output]]} continue
                set output
            }]
            if {[llength $outputs] && ![[$inst getMaster] isBlock]} {
                foreach output $outputs {
                    lappend nets [$output getNet]
                }
            } else {
                lappend found [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# one more buffer ahead of a clock pin, also of a hand-placed cell
proc delay_pin {pin cell} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name clock_delay -net_name clock_delay_net]
    $inst setDoNotTouch [lindex $kept 0]
    $net setDoNotTouch [lindex $kept 1]
}

# delays the clock into each group (pin to delay, its sinks) until the group's mean arrival comes within
# 50 ps of the target, the mean of the reference sinks or else the latest group's
proc even_out {clock groups cell {reference {}}} {
    for {set round 0} {$round < 12} {incr round} {
        set arrivals [clock_arrivals $clock slow_func]
        set means {}
        dict for {pin sinks} $groups {
            set times [lmap sink $sinks {
                if {![dict exists $arrivals $sink]} continue
                dict get $arrivals $sink
            }]
            if {[llength $times]} {
                dict set means $pin [mean $times]
            }
        }
        if {[llength $reference]} {
            set target [mean [lmap sink $reference { dict get $arrivals $sink }]]
        } else {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set early [dict keys [dict filter $means script {pin time} { expr {$target - $time > 0.05} }]]
        if {![llength $early]} {
            return
        }
        foreach pin $early {
            delay_pin $pin $cell
        }
        estimate_parasitics -placement
    }
    # the sign-off and the project's own clock check judge skew; the loop only narrows it
    puts "warning: $clock is still uneven after 12 rounds of delay"
}

# quadrants first, by the mean of their sinks, then each SRAM clock pin against the registers
set groups {}
dict for {quadrant net} $taps {
    dict set groups clock_tap_$quadrant/A [tree_sinks $net]
}
even_out core_clk $groups sg13g2_buf_8
report_insertion quadrants core_clk slow_func

foreach clock {core_clk tx_clk} {
    set macros [dict keys [clock_arrivals $clock slow_func 1]]
    set registers [lmap pin [dict keys [clock_arrivals $clock slow_func]] {
        if {$pin in $macros} continue
        set pin
    }]
    set groups {}
    foreach pin $macros {
        dict set groups $pin [list $pin]
    }
    even_out $clock $groups sg13g2_buf_2 $registers
}
report_insertion balanced core_clk slow_func

# repair at both corners in both modes, with a hold reserve that the SRAM inputs need
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes cts
report_clocks cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/9_cts.drv.txt
report_design_area

check_spares
save_stage 9_cts
