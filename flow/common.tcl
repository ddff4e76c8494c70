source [file join [file dirname [info script]] settings.tcl]

# options of the last hold repair that the layout tool adds, if any
if {![info exists ::hold_repair_options]} {
    set hold_repair_options {}
}

proc read_libraries {} {
    foreach file $::lef_files {
        read_lef $file
    }
    foreach file $::liberty_files {
        read_liberty $file
    }
}

proc read_timing {} {
    read_sdc $::constraints
    source $::wire_rc
    set_dont_use $::dont_use
}

proc open_stage {name} {
    foreach file $::liberty_files {
        read_liberty $file
    }
    read_db $::flow_dir/$name.odb
    read_timing
}

proc connect_supplies {} {
    foreach {net patterns} $::supply_pins {
        set kind [expr {[string match *SS $net] ? "-ground" : "-power"}]
        foreach pattern $patterns {
            add_global_connection -net $net -pin_pattern $pattern $kind
        }
    }
    global_connect
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# kit cells behind a wrapper carry the wrapper's path, joined by a dot or a slash
proc find_instance {path {master_pattern *}} {
    set pattern [string map {/ {[./]}} $path]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {([string match $pattern $name] || [string match "$pattern\[./\]u_*" $name])
            && [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$path matches [llength $found] instances of $master_pattern"
    }
    return [lindex $found 0]
}

proc core_point {x y} {
    lassign $::core_area core_x core_y
    list [expr {$core_x + $x}] [expr {$core_y + $y}]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# every spare keeps the cell, place and orientation that the spares stage gave it
set def_orients {R0 N MX FS MY FN R180 S}
proc check_spares {} {
    set stream [open $::flow_dir/spares.txt]
    set listed [split [string trim [read $stream]] \n]
    close $stream
    set changed {}
    foreach line $listed {
        lassign $line name master x y orient
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name is removed"
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] ne $master || [$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]
            || [dict get $::def_orients [$inst getOrient]] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
            lappend changed "$name is now [[$inst getMaster] getName] at [microns [$box xMin]] [microns [$box yMin]]"
        }
    }
    if {[llength $changed]} {
        error "[llength $changed] of [llength $listed] spares changed since placement: [lindex $changed 0]"
    }
    puts "spares: [llength $listed] cells as placed"
}
