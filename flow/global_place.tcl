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

# tie cells shared by up to eight neighbouring constant pins of one SRAM
# Synthesis ties the SRAMs' BIST, mask and delay pins to two cells. The placer's repair would buffer those nets, and
# the repair at detailed placement would give each of the 1,456 pins its own tie cell in the channels beside the
# SRAMs, so the shared nets are kept from both.
set db [ord::get_db]
set tie_loads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
        continue
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                lassign [$load getAvgXY] found x y
                dict lappend tie_loads [list [$master getName] [[$output getMTerm] getName] [[$load getInst] getName]] \
                    [list [microns $x] [microns $y] $load]
            }
        }
    }
}
set shared_ties 0
dict for {key loads} $tie_loads {
    lassign $key tie_master tie_pin
    set group {}
    foreach load [concat [lsort -real -index 0 [lsort -real -index 1 $loads]] {{}}] {
        lassign $load x y
        lassign [lindex $group 0] first_x first_y
        if {[llength $group] == 8 || ([llength $group] && ($load eq "" || abs($x - $first_x) + abs($y - $first_y) > 20))} {
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] tie_shared_$shared_ties]
            set net [odb::dbNet_create $block tie_shared_${shared_ties}_net]
            [$tie findITerm $tie_pin] connect $net
            foreach member $group {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr shared_ties
            set group {}
        }
        if {$load ne ""} {
            lappend group $load
        }
    }
}
puts "tie cells: $shared_ties shared by [tcl::mathop::+ 0 {*}[lmap loads [dict values $tie_loads] { llength $loads }]] SRAM pins"
if {$shared_ties == 0} {
    error "no SRAM pin is tied"
}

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

# The placer's own repair would buffer against the data slew limit where cells do not stand yet, so it sees only
# the cells' limits, and detailed placement repairs against the constraints' limit.
set_max_transition $cell_slew_limit [current_design]
global_placement -timing_driven -density $place_density

# revision ties in pairs
# The open cell of each pair has no net to pull it, so it is set beside its twin for a metal change to reach.
set pairs {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regfile\.u_revision\.g_bit\[([0-7])\]\.u_(high|low)$} [string map {\\ ""} [$inst getName]] -> bit kind]} {
        dict set pairs $bit $kind $inst
    }
}
if {[dict size $pairs] != 8} {
    error "[dict size $pairs] revision tie pairs, not 8"
}
dict for {bit pair} $pairs {
    set loaded {}
    foreach inst [dict values $pair] {
        set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
        lappend loaded [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
    }
    if {[lsort $loaded] ne {0 1}} {
        error "revision bit $bit: not one cell of its pair connected"
    }
    lassign [expr {[lindex $loaded 0] ? [dict values $pair] : [lreverse [dict values $pair]]}] connected open
    set box [$connected getBBox]
    $open setLocation [$box xMax] [$box yMin]
    $open setPlacementStatus PLACED
}

save_stage 6_global_place
write_verilog $flow_dir/6_global_place.v
