source flow/common.tcl
source flow/scenes.tcl

# the routed DEF of the held-net routing, with both corners' views, as the flow's stages open a database
foreach corner {slow fast} {
    foreach file $corner_libraries($corner) {
        read_liberty $file
    }
}
foreach file $lef_files {
    read_lef $file
}
read_def $flow_dir/4_timing.def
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

# the held nets' wires are the start's, so only the changed nets can break an antenna rule
check_antennas -report_file $flow_dir/5_final.antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# saved before extraction, which drops the router's patches
save_stage 5_final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_final.spef
read_extraction $flow_dir/5_final.spef
report_scenes final
report_clocks final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/5_final.drv.txt
