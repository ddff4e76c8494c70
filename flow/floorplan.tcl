source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_libraries
read_verilog $netlist
link_design $design
read_timing

# every endpoint has a constraint
set unconstrained $flow_dir/floorplan.unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained
if {[file size $unconstrained] > 0} {
    error "unconstrained endpoints, see $unconstrained"
}

# revision ties
# Both cells of each pair stay through every repair, so that a metal change can flip a bit of the ID.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_regfile\.u_revision\.g_bit\[[0-7]\]\.u_(high|low)$} [string map {\\ ""} [$inst getName]]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
if {$revision_ties != 16} {
    error "$revision_ties revision tie cells, not 16"
}

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# tracks in step with the cells' pins and the rows
lassign $core_area core_x core_y
lassign $track_pitch pitch_x pitch_y
foreach layer $track_layers {
    make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y \
        -x_offset [expr {fmod($core_x, $pitch_x)}] -y_offset [expr {fmod($core_y, $pitch_y)}]
}
make_tracks TopMetal1
make_tracks TopMetal2

save_stage 1_floorplan
