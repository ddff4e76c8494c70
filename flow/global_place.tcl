source [file join [file dirname [info script]] common.tcl]
open_stage 5_power_grid
set_thread_count $threads
set_routing_layers -signal $signal_layers

# every endpoint of the scan netlist has a constraint
set unconstrained $flow_dir/global_place.unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained
if {[file size $unconstrained] > 0} {
    error "unconstrained endpoints, see $unconstrained"
}

global_placement -timing_driven -density $place_density

save_stage 6_global_place
write_verilog $flow_dir/6_global_place.v
