# the tap-state SRAM mirrored about y, which is not one of the allowed orientations
set index [lsearch -exact $macro_places u_doppler/u_ts/u_mem]
lset macro_places [expr {$index + 2}] MY
