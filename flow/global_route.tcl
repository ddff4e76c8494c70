source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_scenes 9_cts
read_constraints_after_tree
set_thread_count $threads

routing_layers

set congestion $flow_dir/10_global_route.congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} failure]} {
    save_stage 10_global_route.overflow
    error "global routing left overflow, see $congestion: $failure"
}
estimate_parasitics -global_routing
report_scenes routed

# repair on the global routes, then route the touched nets again
global_route -start_incremental
repair_design -max_wire_length $repeater_length
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_scenes repaired
report_clocks repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/10_global_route.drv.txt
report_design_area

write_guides $flow_dir/10_global_route.guide
check_spares
save_stage 10_global_route
