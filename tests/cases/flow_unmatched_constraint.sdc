source constraints/yildun_flow.sdc

# a false path from a port that the design lacks
set_false_path -from [get_ports rx_frame_sync]
