source [file join [file dirname [info script]] handoff_corner.tcl]

# the final netlist with one corner's parasitics and one mode's constraints, as a user times the chip
set mode $::env(HANDOFF_MODE)
link_final_netlist $::env(HANDOFF_NETLIST)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_parasitic_annotation
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "%s %s setup %.4f hold %.4f" $mode $corner $setup $hold]

set stream [open $::env(HANDOFF_REPORT) w]
puts $stream [format "%s %s %.4f %.4f" $mode $corner $setup $hold]
close $stream
