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

# slew, capacitance and fanout, which also gives scan_en and the resets their buffer trees
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# cells off the critical paths down to the size that their slack needs, keeping the margin that the tree and
# the routes took from the placed slack of the release layout
repair_timing -recover_power 100 -setup_margin $place_recover_margin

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

save_stage 8_detail_place
write_verilog $flow_dir/8_detail_place.v
