source [file join [file dirname [info script]] handoff_corner.tcl]

link_final_netlist $::env(HANDOFF_NETLIST)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HANDOFF_SPEF)]} {
    read_spef $::env(HANDOFF_SPEF)
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIBERTY)
