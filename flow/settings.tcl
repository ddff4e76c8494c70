set design yildun

set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
}
set netlist build/synth/$design.v
if {[info exists ::env(FLOW_NETLIST)]} {
    set netlist $::env(FLOW_NETLIST)
}
set constraints constraints/yildun_flow.sdc
set threads 8
if {[info exists ::env(TOOL_THREADS)]} {
    set threads $::env(TOOL_THREADS)
}

# libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    lappend lef_files $sram_dir/lef/$master.lef
}
set liberty_files [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend liberty_files $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set wire_rc $platform/setRC.tcl
set dont_use {
    sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

# floorplan
# 180 um pads, 70 um bond pads and a 70 um seal ring offset, 40 um from pads to core
# the core is sized for 52% at placement: 1.776 mm2 of cells and macros at 12 lanes needs 3.42 mm2
# it holds 489 rows of 3.78 um and 3851 sites of 0.48 um, on the row grid
set core_side 1848.48
set die_area {0 0 2570 2570}
set core_area {360 359.1 2208.48 2207.52}
set site CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set signal_layers Metal1-Metal5

# pad ring
set pad_ring_offset 140
set pad_length 180
set pad_corner sg13g2_Corner
set pad_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set bond_pad bondpad_70x70
set bond_pad_offset {5.0 -70.0}
# west and east bottom to top, north and south left to right
set pad_order(IO_WEST) {
    u_pad_iovdd_w u_pad_rx_group_start u_pad_rx_field_sync u_pad_rx_seg_sync
    u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3 u_pad_rx_data_4
    u_pad_vdd_w u_pad_vss_w u_pad_rx_clk
    u_pad_rx_data_5 u_pad_rx_data_6 u_pad_rx_data_7 u_pad_rx_data_8 u_pad_rx_data_9
    u_pad_iovss_w
}
set pad_order(IO_EAST) {
    u_pad_iovdd_e u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3
    u_pad_tx_data_4 u_pad_tx_data_5 u_pad_tx_clk
    u_pad_vdd_e u_pad_vss_e
    u_pad_tx_data_6 u_pad_tx_data_7 u_pad_tx_data_8 u_pad_tx_data_9 u_pad_tx_data_10
    u_pad_tx_data_11 u_pad_tx_valid u_pad_tx_seg_start u_pad_iovss_e
}
set pad_order(IO_NORTH) {
    u_pad_iovdd_n u_pad_spi_sck u_pad_spi_cs_n
    u_pad_vdd_n u_pad_vss_n
    u_pad_spi_mosi u_pad_spi_miso u_pad_irq u_pad_iovss_n
}
set pad_order(IO_SOUTH) {
    u_pad_core_clk u_pad_rst_n u_pad_iovdd_s
    u_pad_vdd_s u_pad_vss_s
    u_pad_iovss_s u_pad_scan_en u_pad_test_mode
}

# macros, core coordinates of the lower left corner
# south and west macros keep the trial places; north and east ones keep their distance from the far edges
set north [expr {1848 - 1750}]
set macro_places [list \
    u_sample_buffer/u_sb0/u_mem {0 0} MX \
    u_sample_buffer/u_sb1/u_mem {457 0} MX \
    u_sample_buffer/u_sb2/u_mem {0 281} R0 \
    u_sample_buffer/u_sb3/u_mem {457 281} R0 \
    u_correlator/u_tt/u_mem {914 0} MX \
    u_estimate_store/u_es0/u_mem [list 0 [expr {1558 + $north}]] R0 \
    u_estimate_store/u_es1/u_mem [list [expr {965 + $north}] [expr {1558 + $north}]] R0 \
    u_doppler/u_ts/u_mem [list 0 [expr {1330 + $north}]] MX \
    u_ob/u_mem [list [expr {1064 + $north}] [expr {1229 + $north}]] MX]
set macro_orientations {R0 MX}
# rows stop this far from each macro, x then y
set macro_halo {10 5}

# power grid
set supply_pins {
    VDD {^VDD$ ^vdd$ ^VDD!$ ^VDDARRAY!$}
    VSS {^VSS$ ^vss$ ^VSS!$}
    IOVDD {^iovdd$}
    IOVSS {^iovss$}
}
# the two rings stand 5 um apart: TopMetal2 asks 5.0 um beside a line wider than 5.0 um over a run of more than 50 um
set core_ring {width 10 spacing 5 offset 4}
set rail_width 0.44
set top_straps {width 5 pitch 60 offset 30}
set sram_band {width 8 spacing 4 offset 6}
set sram_straps {width 4 spacing 4 pitch 20 start 50}

# placement
set place_density 0.55
# the cells' own slew limit at the slow corner, ns
set cell_slew_limit 2.507
set target_utilization 52
set place_setup_margin 0.0
set place_recover_margin 0.3
# longest reach from a driver to a sink on any signal wire
set repeater_length 500

# spare cells
# One cluster in three rows, bottom first, each low tie ahead of the gates that it holds. With two free sites after
# each cell it is 28.8 um wide, too wide for the two 20 um gaps between SRAMs, whose rows the clusters at their ends
# and beside them reach within the pitch. Its 25 tied inputs need four tie cells under the constraints' fanout
# limit of 8.
set spare_cluster {
    {sg13g2_tiehi sg13g2_sdfrbpq_1}
    {sg13g2_tielo sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
     sg13g2_tielo sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
    {sg13g2_tielo sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1}
}
set spare_tie_fanout 8
set spare_pitch 240
set spare_area_limit 10000
# spare flops hang on the core clock where these ungated registers take it
set spare_clock_registers {u_regfile.irq_status*}

# scan
set scan_chains 4
set scan_in_pads {u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3}
set scan_out_muxes {u_scan_out_mux_0 u_scan_out_mux_1 u_scan_out_mux_2 u_scan_out_mux_3}
set scan_enable_pad u_pad_scan_en
set scan_swaps {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_gate sg13g2_slgcp_1
set scan_lockup sg13g2_dllrq_1
set scan_out_mux sg13g2_mux2_*
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# the rx port registers the scan input pads in functional mode
set scan_head_domain {*u_rx_clk_mux* 0}
set sync_first_stage {*sync[./]stage1*}

# metal-only change
# Its nets route below Metal5, so that the grid's top layers and Metal5 with Via4 keep their masks.
set metal_eco_layers Metal1-Metal4
# slew bar of the change's new loads on the placement's estimate, ns: release 2.1.1's estimate read 1.08 and 0.82 ns
# where sign-off's extraction read 1.20 and 1.01 ns against the 0.85 ns limit
set metal_eco_slew 0.65

# a case of the flow's own tests replaces settings here
if {[info exists ::env(FLOW_CASE)]} {
    source $::env(FLOW_CASE)
}
