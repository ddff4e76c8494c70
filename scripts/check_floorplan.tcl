source [file join [file dirname [info script]] .. flow settings.tcl]

# targets of the floorplan and scan plan
set utilization_target 52.0
set utilization_tolerance 4.0
set allowed_orientations {R0 MX}
set least_channel 80.0
set chain_count 4
set chain_spread 0.10
set routing_range Metal1-Metal5

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

set placed $flow_dir/8_detail_place.def
if {[info exists ::env(CHECK_DEF)]} {
    set placed $::env(CHECK_DEF)
}
foreach file $lef_files {
    read_lef $file
}
read_def $placed
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
    expr {double($value) / $::units}
}

# settings
if {$signal_layers ne $routing_range} {
    fail "signal layers are $signal_layers, not $routing_range"
}
if {$scan_chains != $chain_count} {
    fail "the flow stitches $scan_chains chains, not $chain_count"
}
if {$macro_orientations ne $allowed_orientations} {
    fail "the flow allows macro orientations $macro_orientations"
}
foreach layer [split $routing_range -] {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
        fail "no layer $layer in the technology"
    }
}

# macros: place, orientation, and a channel in front of the pin edge
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set listed {}
foreach {path place orientation} $macro_places {
    set pattern [string map {/ {[./]}} $path]
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        fail "$path: [llength $found] macros"
        continue
    }
    set inst [$block findInst [lindex $found 0]]
    lappend listed $inst
    set box [$inst getBBox]
    lassign $place x y
    set dx [expr {[um [expr {[$box xMin] - [$core xMin]}]] - $x}]
    set dy [expr {[um [expr {[$box yMin] - [$core yMin]}]] - $y}]
    if {abs($dx) > 0.01 || abs($dy) > 0.01} {
        fail "$path lies [format %.3f $dx] um, [format %.3f $dy] um off its place"
    }
    if {[$inst getOrient] ne $orientation || [$inst getOrient] ni $allowed_orientations} {
        fail "$path is turned [$inst getOrient], planned $orientation"
    }
    set depth [expr {round($least_channel * $units)}]
    if {[$inst getOrient] in {R0 MY}} {
        set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
        set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    lassign $front fx1 fy1 fx2 fy2
    if {$fy1 < [$core yMin] || $fy2 > [$core yMax]} {
        fail "$path faces the core edge with its pins"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && $fx1 < [$other_box xMax] && [$other_box xMin] < $fx2 && $fy1 < [$other_box yMax] && [$other_box yMin] < $fy2} {
            fail "$path has [$other getName] within $least_channel um of its pin edge"
        }
    }
}
foreach inst $macros {
    if {$inst ni $listed} {
        fail "macro [$inst getName] is not in the floorplan table"
    }
}

# keep-outs: no cell within the halo of a macro
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $units)}]
set halo_y [expr {round($halo_y * $units)}]
set cell_area 0.0
set macro_area 0.0
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
        continue
    }
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo_x && [$macro_box xMin] - $halo_x < [$box xMax]
            && [$box yMin] < [$macro_box yMax] + $halo_y && [$macro_box yMin] - $halo_y < [$box yMax]} {
            dict incr intruders [$macro getName]
        }
    }
}
dict for {macro count} $intruders {
    fail "$count cells stand within the halo of $macro"
}
# utilization
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f %% is more than %.1f points from %.1f %%" $utilization $utilization_tolerance $utilization_target]
}

# pads: side and order, the core clock first beside the south-west corner
set sides {IO_WEST {x 0} IO_EAST {x 1} IO_SOUTH {y 0} IO_NORTH {y 1}}
set die [$block getDieArea]
foreach {row rule} $sides {
    lassign $rule axis far
    set positions {}
    foreach name $pad_order($row) {
        set found {}
        foreach inst [$block getInsts] {
            if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]
                && ([$inst getName] eq $name || [string match "$name\[./\]u_pad" [$inst getName]])} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            fail "$name: [llength $found] pads"
            continue
        }
        set box [[lindex $found 0] getBBox]
        if {$axis eq "x"} {
            set inside [expr {$far ? [$box xMin] >= [$core xMax] : [$box xMax] <= [$core xMin]}]
            lappend positions [$box yMin]
        } else {
            set inside [expr {$far ? [$box yMin] >= [$core yMax] : [$box yMax] <= [$core yMin]}]
            lappend positions [$box xMin]
        }
        if {!$inside} {
            fail "$name is not on the side of $row"
        }
    }
    if {$positions ne [lsort -integer $positions]} {
        fail "the pads of $row are out of order"
    }
}
if {[lindex $pad_order(IO_SOUTH) 0] ne "u_pad_core_clk"} {
    fail "core_clk is not the first pad beside the south-west corner"
}

# scan: every scan flop on scan_en and in one of four chains, from the scan input pads to the output muxes
proc through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}
proc pad_net {name} {
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [string match "$name\[./\]u_pad" [$inst getName]]} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    error "no pad $name"
}

set scan_masters [dict values $scan_swaps]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend scan_flops $inst
    }
}
set enabled {}
foreach iterm [through_buffers [pad_net $scan_enable_pad]] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
        dict set enabled [[$iterm getInst] getName] 1
    }
}
foreach inst $scan_flops {
    if {![dict exists $enabled [$inst getName]]} {
        fail "scan_en does not reach [$inst getName]"
    }
}

set chained {}
set lengths {}
foreach scan_in $scan_in_pads scan_out $scan_out_muxes {
    set net [pad_net $scan_in]
    set length 0
    set last {}
    while {1} {
        set next {}
        foreach iterm [through_buffers $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SCD" && $master in $scan_masters) || ($pin eq "D" && $master eq $scan_lockup)
                || ($pin eq "A1" && [$inst getName] eq $scan_out)} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1} {
            fail "chain from $scan_in splits or stops after $length flops, at [$net getName]"
            break
        }
        set inst [lindex $next 0]
        if {[$inst getName] eq $scan_out} {
            break
        }
        if {[dict exists $chained [$inst getName]]} {
            fail "[$inst getName] is in two chains"
            break
        }
        dict set chained [$inst getName] 1
        if {[[$inst getMaster] getName] in $scan_masters} {
            incr length
            set last $inst
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {[llength $last] && [string match $sync_first_stage [$last getName]]} {
        fail "the chain to $scan_out ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
puts "scan chains: $lengths"
set total [tcl::mathop::+ {*}$lengths]
if {$total != [llength $scan_flops]} {
    fail "the chains hold $total of [llength $scan_flops] scan flops"
}
set mean [expr {double($total) / $chain_count}]
foreach length $lengths {
    if {abs($length - $mean) > $chain_spread * $mean} {
        fail "chain lengths $lengths are not even"
        break
    }
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
