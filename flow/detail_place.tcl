source [file join [file dirname [info script]] common.tcl]
open_stage 7_scan_stitch
set_thread_count $threads
set_routing_layers -signal $signal_layers

# every endpoint of the stitched netlist has a constraint
set unconstrained $flow_dir/detail_place.unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained
if {[file size $unconstrained] > 0} {
    error "unconstrained endpoints, see $unconstrained"
}

# a tie cell beside each constant pin of the logic
# Registers that load on every gated edge can take a constant, and synthesis gives all such pins one tie cell. The
# repair buffers no tie cell's net, so a shared constant could run further than the repeater length. The load
# nearest the tie cell keeps it, and every other load gets a new one beside it.
set block [ord::get_db_block]
set split_ties 0
proc split_ties {} {
    set added 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_tie* [$master getName]]} {
            continue
        }
        set tie_box [$inst getBBox]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] isDoNotTouch]} {
                continue
            }
            set loads {}
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set box [[$iterm getInst] getBBox]
                    lappend loads [list [expr {abs([$box xMin] - [$tie_box xMin]) + abs([$box yMin] - [$tie_box yMin])}] $iterm]
                }
            }
            foreach entry [lrange [lsort -integer -index 0 $loads] 1 end] {
                set load [lindex $entry 1]
                set tie [odb::dbInst_create $::block $master tie_split_$::split_ties]
                set net [odb::dbNet_create $::block tie_split_${::split_ties}_net]
                [$tie findITerm [[$output getMTerm] getName]] connect $net
                $load disconnect
                $load connect $net
                set box [[$load getInst] getBBox]
                $tie setLocation [$box xMin] [$box yMin]
                $tie setPlacementStatus PLACED
                incr ::split_ties
                incr added
            }
        }
    }
    return $added
}
puts "tie cells: [split_ties] added beside constant pins of the logic"

# slew, capacitance and fanout, which also gives scan_en and the resets their buffer trees
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# cells off the critical paths down to the size that their slack needs, keeping the margin that the tree and
# the routes took from the placed slack of the release layout
repair_timing -recover_power 100 -setup_margin $place_recover_margin

# Timing-driven placement can buffer a tie cell's net, and the repair takes such buffers out again, which leaves
# the tie cell shared by the loads behind them, so the split runs once more.
puts "tie cells: [split_ties] added after the repair"

# repeaters, so that no driver reaches further than 500 um on its wire
# Timing repair removes buffers that it does not need for slack, these among them, so they are kept from it.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_design -max_wire_length $repeater_length
set repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend repeaters $inst
    }
}
puts "repeaters: [llength $repeaters] cells"
foreach inst $repeaters {
    $inst setDoNotTouch 1
}
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing, under the flow's constraints and then in functional mode, with scan_en held
estimate_parasitics -placement
set reports $flow_dir/8_detail_place
report_design_area > $reports.area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.txt
foreach mode {flow func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    report_worst_slack -max -digits 3 > $reports.$mode.txt
    report_tns -digits 3 >> $reports.$mode.txt
    report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $reports.$mode.txt
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 > $reports.$mode.paths.txt
}

check_spares
save_stage 8_detail_place
write_verilog $flow_dir/8_detail_place.v
