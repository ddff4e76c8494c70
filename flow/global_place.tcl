source [file join [file dirname [info script]] common.tcl]
open_stage 5_power_grid
set_thread_count $threads
set_routing_layers -signal $signal_layers

# every endpoint of the scan netlist has a constraint
set unconstrained $flow_dir/global_place.unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained
if {[file size $unconstrained] > 0} {
    error "unconstrained endpoints, see $unconstrained"
}

# tap select of the estimate path
# Each of its bits picks from A_DOUT[k] and A_DOUT[k+32] of both estimate-store banks. The point halfway between
# the west bank's A_DOUT[k] and the east bank's A_DOUT[k+32] reaches all four pins in the least distance, so the
# region spans those points for k = 0 to 31.
set block [ord::get_db_block]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [list [find_instance u_estimate_store/u_es0 RM_IHPSG13_*] [find_instance u_estimate_store/u_es1 RM_IHPSG13_*]]]
proc pin_x {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
set points {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend points [expr {([pin_x [lindex $banks 0] A_DOUT\[$bit\]] + [pin_x [lindex $banks 1] A_DOUT\[[expr {$bit + 32}]\]]) / 2}]
}
set pin_edge [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]]

# the flops, and the cells that drive only them or each other
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^u_interpolator\.h[01]_[iq]\[} [string map {\\ ""} [$inst getName]]]} {
        dict set members $inst 1
    }
}
set flops [dict keys $members]
if {[llength $flops] != 64} {
    error "tap select has [llength $flops] flops, not 64"
}
set cone {}
set nets [lmap flop $flops { [$flop findITerm D] getNet }]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $cone $inst] || [$inst isBlock]
            || [regexp {dfrbp|dllrq|lgcp|IOPad} [[$inst getMaster] getName]]} {
            continue
        }
        dict set cone $inst 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [dict keys $cone] {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                set sink [$load getInst]
                if {[$load isInputSignal] && ![dict exists $cone $sink] && ![dict exists $members $sink]} {
                    dict unset cone $inst
                    set changed 1
                    break
                }
            }
            if {![dict exists $cone $inst]} {
                break
            }
        }
    }
}
set members [dict merge $members $cone]

# region at half density, in the gap below the strips under the banks
# The strip under the west bank carries that bank's read bits, the tracker's write bus and the read address east,
# so the region starts past the bank's halo and below the top of the macros under the banks, on rows and sites.
set area 0
dict for {inst state} $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set left [microns [tcl::mathfunc::min {*}$points]]
set right [microns [tcl::mathfunc::max {*}$points]]
set bank_edge [expr {[microns [[[lindex $banks 0] getBBox] xMax]] + [lindex $macro_halo 0]}]
if {$left < $bank_edge} {
    set right [expr {$right + $bank_edge - $left}]
    set left $bank_edge
}
set height [expr {2.0 * $area / ($right - $left)}]
set strip_floor 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] < $pin_edge} {
        set strip_floor [expr {max($strip_floor, [microns [$box yMax]])}]
    }
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
lassign $core_area core_x core_y
set top [expr {$core_y + floor(($strip_floor - $core_y) / $row_height) * $row_height}]
set bottom [expr {$top - ceil($height / $row_height) * $row_height}]
set left [expr {$core_x + floor(($left - $core_x) / [lindex $track_pitch 0]) * [lindex $track_pitch 0]}]
set right [expr {$core_x + ceil(($right - $core_x) / [lindex $track_pitch 0]) * [lindex $track_pitch 0]}]
set region [odb::dbRegion_create $block tap_select]
odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
set group [odb::dbGroup_create $region tap_select]
dict for {inst state} $members {
    $group addInst $inst
}
puts [format "tap select: %d flops and %d cells, %.0f um2, in (%.1f, %.1f) to (%.1f, %.1f)" \
    [llength $flops] [dict size $cone] $area $left $bottom $right $top]

# east end of the strip under the west bank
# Its buses leave the strip there, and the logic that the placer put in it overflowed the global routes. A soft
# blockage keeps that logic out and leaves the band at the pin edge to the capture flops and the strip to repair buffers.
set capture_band 30
set strip_length 300
set strip_box [list [expr {$bank_edge - $strip_length}] [expr {$strip_floor + [lindex $macro_halo 1]}] \
    $bank_edge [expr {[microns $pin_edge] - $capture_band}]]
set strip_blockage [odb::dbBlockage_create $block {*}[lmap value $strip_box { dbu $value }]]
$strip_blockage setSoft
puts [format "strip blockage: (%.1f, %.1f) to (%.1f, %.1f)" {*}$strip_box]

global_placement -timing_driven -density $place_density

save_stage 6_global_place
write_verilog $flow_dir/6_global_place.v
