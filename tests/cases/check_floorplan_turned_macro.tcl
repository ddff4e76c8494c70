# a placed design with one estimate-store SRAM mirrored about y, which turns its pins away from the channel
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_estimate_store[./]u_es1[./]u_mem} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}
