# clocks
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
# a tenth of the core period, which only the under-driven long wires exceed
set_max_transition 0.85 [current_design]
# the board driver gives 0.53 ns at the clock pads at the slow corner, and the tree stays below it
set_max_transition -clock_path 0.55 [all_clocks]
set_max_fanout 8 [current_design]

# test mode
# the clock muxes give the rx, tx and spi domains the core_clk pad, and the scan pads take over rx_data[3:0] and tx_data[3:0]
set_case_analysis 1 [get_ports test_mode]
# the tester holds rst_n high while it shifts and captures, since any reset clears the chains
set_case_analysis 1 [get_ports rst_n]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# tester
# scan_en is driven on scan_clk like the other test inputs, so that the capture cycle between shifts, where every
# functional crossing becomes a path on scan_clk, is timed with the shift paths
set tester_inputs [get_ports {scan_en rx_clk rx_data[*] rx_seg_sync rx_field_sync rx_group_start tx_clk spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock scan_clk -max 20.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set_output_delay -clock scan_clk -max 20.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
