source [file join [file dirname [info script]] .. flow settings.tcl]

# the square core is sized for 52% of it in cells and macros
set utilization_limit 52.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL no database: set CHECK_DB to a placed or routed .odb or .def"
    exit 1
}
set database $::env(CHECK_DB)
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    foreach file $lef_files {
        read_lef $file
    }
    read_def $database
}
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::units}
}
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# fill and decap cells (class CORE SPACER) count as free area
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] eq "CORE" || ([string match CORE_* [$master getType]] && [$master getType] ne "CORE_SPACER")} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set failures 0
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts "database $database"
puts [format "core %.2f by %.2f um, %d cells of %.0f um2 and %d macros of %.0f um2" \
    $width $height $cells $cell_area $macros $macro_area]
if {abs($width - $height) > $row_height} {
    puts [format "FAIL the core is not square: %.2f by %.2f um, more than a row (%.2f um) apart" $width $height $row_height]
    incr failures
}
if {$cells == 0 || $macros == 0} {
    puts "FAIL the database holds no cells or no macros"
    incr failures
}
if {$utilization > $utilization_limit} {
    puts [format "FAIL utilization %.2f %% is over %.1f %%" $utilization $utilization_limit]
    incr failures
} else {
    puts [format "utilization %.2f %% (limit %.1f %%)" $utilization $utilization_limit]
}
if {$failures} {
    exit 1
}
puts "utilization: pass"
