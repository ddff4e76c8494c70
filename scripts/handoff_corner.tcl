source [file join [file dirname [info script]] .. flow settings.tcl]

# the cells (the flow platform's copy, as the layout used), pads and memories of one sign-off corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(HANDOFF_CORNER)
set corner_files {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    puts "FAIL unknown corner $corner"
    exit 1
}
lassign [dict get $corner_files $corner] cells pads memories
set corner_libraries [list $platform/lib/$cells.lib $kit/sg13g2_io/lib/$pads.lib]
foreach master $sram_masters {
    lappend corner_libraries $kit/sg13g2_sram/lib/${master}_$memories.lib
}

# the final netlist linked on them
proc link_final_netlist {netlist} {
    foreach file $::corner_libraries {
        read_liberty $file
    }
    read_verilog $netlist
    link_design $::design
    return
}
