source [file join [file dirname [info script]] common.tcl]
open_stage 6_1_spares

set db [ord::get_db]
set block [ord::get_db_block]

# the clock source of a flop and whether it reaches the flop inverted
proc clock_domain {flop} {
    set inverted 0
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq $::scan_gate} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

proc place_beside {inst other} {
    $inst setLocation [[$other getBBox] xMin] [[$other getBBox] yMin]
    $inst setPlacementStatus PLACED
}

# scan flops by clock domain and edge, with the stages of a synchronizer kept together in order
set scan_masters [dict values $scan_swaps]
set units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set name [$inst getName]
    set key $name
    set stage 0
    if {[string match [string map {stage1 stage*} $sync_first_stage] $name]} {
        regexp {stage([0-9]+)} $name -> stage
        regsub {\$.*$} $name {} key
        regsub {stage[0-9]+} $key {stage} key
    }
    dict lappend units [list [clock_domain $inst] $key] [list $stage $inst]
}

# each domain in bands of rows, back and forth, so that neighbours in a chain sit together
set band 60.0
set domains {}
dict for {unit members} $units {
    set flops [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
    set box [[lindex $flops 0] getBBox]
    set row [expr {int([microns [$box yMin]] / $band)}]
    set along [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    dict lappend domains [lindex $unit 0] [list $row $along $flops]
}
set ordered {}
dict for {domain members} $domains {
    set flops {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
        lappend flops [list $domain [lindex $unit 2]]
    }
    dict set ordered $domain $flops
}

# the chains start in the domain that reads the scan inputs, so that those inputs keep their own
# budget in functional mode. Every other domain lies between two parts of the largest one, so that
# each lockup latch sits on a crossing that the constraints already bound.
set heads {}
set others {}
set main {}
foreach size [lsort -integer -decreasing -index 0 [lmap domain [dict keys $ordered] {list [llength [dict get $ordered $domain]] $domain}]] {
    set domain [lindex $size 1]
    if {[string match $scan_head_domain $domain]} {
        set heads [dict get $ordered $domain]
    } elseif {![llength $main]} {
        set main [dict get $ordered $domain]
    } else {
        lappend others [dict get $ordered $domain]
    }
}
if {[llength $heads] < $scan_chains} {
    error "the domain $scan_head_domain has [llength $heads] flops, fewer than one a chain"
}
set part [expr {[llength $main] / ([llength $others] + 1)}]
set rest [lrange $main 0 [expr {$part - 1}]]
set index $part
foreach other $others {
    lappend rest {*}$other {*}[lrange $main $index [expr {$index + $part - 1}]]
    incr index $part
}
lappend rest {*}[lrange $main $index end]

# chains of even length, cut only ahead of a unit of the largest domain
set total 0
foreach unit [concat $heads $rest] {
    incr total [llength [lindex $unit 1]]
}
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
set share [expr {([llength $heads] + $scan_chains - 1) / $scan_chains}]
set main_domain [lindex $main 0 0]
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain {}
    foreach unit [lrange $heads [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
        foreach flop [lindex $unit 1] {
            lappend chain [list [lindex $unit 0] $flop]
        }
    }
    while {[llength $rest]} {
        if {$index < $scan_chains - 1 && [llength $chain] >= $length && [lindex $rest 0 0] eq $main_domain} {
            break
        }
        lassign [lindex $rest 0] domain flops
        set rest [lrange $rest 1 end]
        foreach flop $flops {
            lappend chain [list $domain $flop]
        }
    }
    lappend chains $chain
}

# stitch: a lockup latch, open while the launching clock is low, wherever the clock or its edge changes
lassign $tie_high tie_master tie_pin
set lockups 0
foreach chain $chains scan_in $scan_in_pads scan_out $scan_out_muxes {
    set from [[[find_instance $scan_in sg13g2_IOPad*] findITerm p2c] getNet]
    set previous {}
    foreach link $chain {
        lassign $link domain flop
        if {[llength $previous] && $domain ne [lindex $previous 0]} {
            set launch [lindex $previous 1]
            set latch [odb::dbInst_create $block [$db findMaster $scan_lockup] "scan_lockup_[incr lockups]"]
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] "scan_lockup_tie_$lockups"]
            [$latch findITerm D] connect $from
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [output_net $tie $tie_pin]
            set from [output_net $latch Q]
            place_beside $latch $launch
            place_beside $tie $launch
        }
        set pin [$flop findITerm SCD]
        $pin disconnect
        $pin connect $from
        set from [output_net $flop Q]
        set previous $link
    }
    if {[string match $sync_first_stage [$flop getName]]} {
        error "a chain ends on the synchronizer stage [$flop getName]"
    }

    # the chain's end replaces the constant at its output mux
    set mux [find_instance $scan_out $scan_out_mux]
    set pin [$mux findITerm A1]
    set tied [$pin getNet]
    $pin disconnect
    $pin connect $from
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
}

set lengths [lmap chain $chains {llength $chain}]
puts "scan chains: lengths $lengths, $lockups lockup latches"
set report [open $flow_dir/scan_chains.txt w]
foreach chain $chains scan_in $scan_in_pads scan_out $scan_out_muxes {
    puts $report "chain $scan_in to $scan_out: [llength $chain] flops"
    foreach link $chain {
        puts $report "  [[lindex $link 1] getName] [lindex $link 0]"
    }
}
close $report

connect_supplies
check_spares
save_stage 7_scan_stitch
