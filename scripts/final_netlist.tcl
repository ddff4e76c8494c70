if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL no database: set CHECK_DB to the final .odb"
    exit 1
}
if {![info exists ::env(CHECK_NETLIST)]} {
    puts "FAIL no output: set CHECK_NETLIST to the netlist to write"
    exit 1
}

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
