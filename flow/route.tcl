source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_scenes 10_global_route
read_constraints_after_tree
set_thread_count $threads

routing_layers
global_route -congestion_report_file $flow_dir/11_route.congestion.rpt

# diodes where long nets end at gates, with a reserve against the ratios
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_dir/11_route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $flow_dir/11_route.antenna.rpt

# plain fill cells, since the decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
check_spares

# saved before extraction, which drops the router's patches
save_stage 11_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/11_route.spef
read_extraction $flow_dir/11_route.spef
report_scenes extracted
report_clocks extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/11_route.drv.txt
report_design_area
