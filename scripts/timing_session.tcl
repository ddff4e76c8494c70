if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL no database: set CHECK_DB to a placed, clock-tree or routed .odb or .def"
    exit 1
}
set database $::env(CHECK_DB)
if {[info exists ::env(CHECK_REPORT)]} {
    set report_file $::env(CHECK_REPORT)
}
set mode_constraints {func constraints/yildun_func.sdc shift constraints/yildun_shift.sdc}
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
    set mode_constraints $::env(CHECK_CONSTRAINTS)
}

# three corners, each with the cells, the pads, the memories and the sign-off run's parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
foreach {corner names} $corner_files {
    lassign $names cells pads memories
    set corner_libraries($corner) [list $kit/sg13g2_stdcell/lib/$cells.lib $kit/sg13g2_io/lib/$pads.lib]
    foreach master $sram_masters {
        lappend corner_libraries($corner) $kit/sg13g2_sram/lib/${master}_$memories.lib
    }
    foreach file $corner_libraries($corner) {
        if {![file exists $file]} {
            puts "FAIL missing Liberty file $file"
            exit 1
        }
        read_liberty $file
    }
}

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    foreach file $lef_files {
        read_lef $file
    }
    read_def $database
}
foreach {mode file} $mode_constraints {
    read_sdc -mode $mode $file
}
# a sign-off run leaves each corner's extracted parasitics, which serve where the layout is the one it read
set spef_options {}
foreach corner [dict keys $corner_files] {
    dict set spef_options $corner {}
}
if {[info exists ::env(CHECK_SPEF_DIR)]} {
    foreach {corner names} $corner_files {
        set file $::env(CHECK_SPEF_DIR)/[lindex $names 3].spef
        if {![file exists $file]} {
            puts "FAIL missing parasitics $file"
            exit 1
        }
        if {[file mtime $file] < [file mtime $database]} {
            puts "FAIL parasitics $file are older than $database"
            exit 1
        }
        read_spef -name $corner $file
        dict set spef_options $corner [list -spef $corner]
    }
}
foreach {mode file} $mode_constraints {
    foreach corner [dict keys $corner_files] {
        define_scene ${corner}_$mode -mode $mode -liberty $corner_libraries($corner) {*}[dict get $spef_options $corner]
    }
}
foreach {mode file} $mode_constraints {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# else extracted wires where the design is routed, or estimates from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {[info exists ::env(CHECK_SPEF_DIR)]} {
    set parasitics "extracted by the sign-off run, read from $::env(CHECK_SPEF_DIR)"
} elseif {$routed > 0} {
    # extraction here drops the wires of a routed DEF and loads each pad's port net with 1.5 pF in a database,
    # so a routed layout is timed on the sign-off run's extraction alone
    puts "FAIL $database is routed ($routed nets): set CHECK_SPEF_DIR to the sign-off run's parasitics of this layout"
    exit 1
} else {
    set parasitics "estimated from placement with the platform's wire values"
    source $wire_rc
    estimate_parasitics -placement
}
