# the output buffer moved up, onto the second estimate-store SRAM
set index [lsearch -exact $macro_places u_ob/u_mem]
lset macro_places [expr {$index + 1}] {1162 1500}
