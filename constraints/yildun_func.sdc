# clocks
create_clock -name core_clk -period 8.447 [get_ports core_clk]
create_clock -name rx_clk -period 46.46 [get_ports rx_clk]
create_clock -name tx_clk -period 46.46 [get_ports tx_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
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

# functional mode
# test clocking, the scan pads and the reset bypass are off in functional use
set_case_analysis 0 [get_ports test_mode]
# shift is off in functional use
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# input port
set rx_inputs [get_ports {rx_data[*] rx_seg_sync rx_field_sync rx_group_start}]
set_input_delay -clock rx_clk -max 20.0 $rx_inputs
set_input_delay -clock rx_clk -min 2.0 $rx_inputs

# output port
set tx_outputs [get_ports {tx_data[*] tx_valid tx_seg_start}]
set_output_delay -clock tx_clk -max 34.46 $tx_outputs
set_output_delay -clock tx_clk -min 0.0 $tx_outputs

# spi
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 40.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
# spi_cs_n falls at least 10 ns before the first rising spi_sck, and the clock idles low, so the falling-edge
# miso flop leaves its clear half a period after that edge, one falling edge later than the default check
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]
# the removal check stays at the falling edge before that one
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]
# spi_cs_n also enters core_clk through the slave's select synchronizer, so its wire gets the crossings' 8 ns
# after the host's 40 ns
set_max_delay 48.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# reset
# rst_n asserts at any time and each domain releases it through its own synchronizer. the spi slave's flops that
# take it directly are a synchronizer's first stage or hold their reset values across the release, so its wires
# only get a bound
set_max_delay 8.0 -from [get_ports rst_n]
# no hold relation exists between rst_n and any clock
set_false_path -hold -from [get_ports rst_n]

# interrupt
# the host reads irq as a level at any time, so only the wire from its register is bounded
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
# no clock at the host samples irq
set_false_path -hold -to [get_ports irq]

# crossings to and from the core
# the rx FIFO pointers and words enter the core through synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx_clk and core_clk are asynchronous
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# the core read pointer returns to the rx side through synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core_clk and rx_clk are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# the output buffer hand-over toggles reach the tx side through synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# core_clk and tx_clk are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# the tx side returns its toggles and underrun flag through synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# tx_clk and core_clk are asynchronous
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
# register writes from the spi slave enter the core through a toggle synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# spi_sck and core_clk are asynchronous
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
# read data is held in the core while the spi slave shifts it out, and the slave's armed flag, which reaches the
# clear of its spi_sck flops, changes only while spi_cs_n is high or rst_n is low
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# core_clk and spi_sck are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
