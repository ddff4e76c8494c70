source flow/common.tcl

# the release's final database and its netlist, which the cone copy pairs with the new synthesis by register name
read_libraries
read_db $::env(ECO_START)
save_stage 0_start
write_verilog $flow_dir/0_start.v
