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
read_def $flow_dir/13_metal_route.def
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
connect_supplies

# the held nets' wires are the base's, so only the changed nets can break an antenna rule
check_antennas -report_file $flow_dir/13_metal_eco.antenna.rpt
check_placement -verbose

# saved before extraction, which drops the router's patches
save_stage 13_metal_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/13_metal_eco.spef
read_extraction $flow_dir/13_metal_eco.spef
report_scenes metal_eco
report_clocks metal_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/13_metal_eco.drv.txt

# every path through a changed net, at each corner and mode
set names [split [string trim [read [open $flow_dir/13_metal_route.nets.txt]]] \n]
set report [open $flow_dir/13_metal_eco.paths.txt w]
foreach scene $scenes {
    foreach delay {max min} {
        foreach name $names {
            sta::redirect_string_begin
            report_checks -path_delay $delay -through [get_nets $name] -scene $scene -format end -digits 3
            puts $report "== $scene $delay $name\n[sta::redirect_string_end]"
        }
    }
}
close $report
