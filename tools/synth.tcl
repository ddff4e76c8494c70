# gatesyn tools/synth.tcl NETLIST SDC SOURCES..
lassign $argv netlist constraints
set sources [lrange $argv 2 end]
set reports [file rootname $netlist]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# slow corner, cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# pads, scan, clock gates, delay and physical cells are placed by hand or by the layout flow
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1
    sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2
}

# registers pair by name with the RTL and keep their polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# lane count trials
if {[info exists ::env(SYNTH_LANES)]} {
    read_rtl -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top yildun {*}$sources
read_sdc $constraints

# the inner stages guide the equivalence check of the layout's netlist
synthesize -effort high -goal area -stages [file dirname $netlist]/stages
report_results > $reports.results.txt
report_cell_usage > $reports.cells.txt
report_checks -path_count 20 > $reports.paths.txt
write_netlist $netlist
