source constraints/yildun_flow.sdc

# tx_valid loses its output delays
unset_output_delay -clock tx_clk [get_ports tx_valid]
