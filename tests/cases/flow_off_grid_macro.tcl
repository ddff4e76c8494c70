# the training table 2 nm off the 5 nm manufacturing grid
set index [lsearch -exact $macro_places u_correlator/u_tt/u_mem]
lset macro_places [expr {$index + 1}] {914.002 0}
