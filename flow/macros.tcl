source [file join [file dirname [info script]] common.tcl]
open_stage 2_pad_ring

# macros from the floorplan table
set placed {}
foreach {path place orientation} $macro_places {
    set inst [find_instance $path RM_IHPSG13_*]
    place_macro -macro_name [$inst getName] -location [core_point {*}$place] -orientation $orientation -exact
    lappend placed $inst
}

# a macro off the table, off the grid, outside the core, overlapping or turned is an error
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {$inst ni $placed} {
        error "macro $name has no place in the floorplan table"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        error "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
}

# keep-outs
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 3_macros
