source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_scenes 12_eco
read_constraints_after_tree
set_thread_count $threads
set block [ord::get_db_block]
source $flow_dir/metal_anchors.tcl

# spare kinds and their masters
set spare_masters {
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1 flop sg13g2_sdfrbpq_1
}
set output_pins {sg13g2_mux2_1 X sg13g2_xor2_1 X sg13g2_buf_4 X sg13g2_dlygate4sd3_1 X sg13g2_sdfrbpq_1 Q}

# instances, and registers by their RTL name
set instances {}
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    dict set instances $name $inst
    if {[[$inst getMaster] isSequential]} {
        dict set registers [regsub {\$.*$} $name ""] $inst
    }
}
proc find_register {path} {
    if {![dict exists $::registers $path]} {
        error "no register $path"
    }
    dict get $::registers $path
}
proc instance {path} {
    if {[dict exists $::registers $path]} {
        return [dict get $::registers $path]
    }
    if {![dict exists $::instances $path]} {
        error "no instance $path"
    }
    dict get $::instances $path
}

# the change as written in eco/
set symbols {}
set entries {}
set reconnects {}
set revisions {}
proc register_output {symbol path} {
    dict set ::symbols $symbol [[[find_register $path] findITerm Q] getNet]
}
proc pin_net {symbol path pin} {
    dict set ::symbols $symbol [[[instance $path] findITerm $pin] getNet]
}
proc spare {symbol kind args} {
    lappend ::entries [list $symbol $kind $args]
}
proc register {symbol args} {
    lappend ::entries [list $symbol flop $args]
}
proc reconnect {path pin symbol} {
    lappend ::reconnects [list [instance $path] $pin $symbol]
}
proc revision {bit value} {
    lappend ::revisions [list $bit $value]
}
source eco/metal_delta.tcl

# anchors found only in the other polarity take a spare inverter
foreach {symbol found} [array get anchors] {
    lassign $found name polarity
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "anchor $symbol: no net $name"
    }
    if {$polarity eq "same"} {
        dict set symbols $symbol $net
    } else {
        dict set symbols ${symbol}_found $net
        set entries [linsert $entries 0 [list $symbol inv [list A ${symbol}_found]]]
    }
}

# free spares: a gate whose output is open, a flop whose data input is tied
proc spare_is_free {inst} {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_sdfrbpq_1"} {
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
    }
    set pin [dict get [concat [list $master Y] $::output_pins] $master]
    expr {[[$inst findITerm $pin] getNet] eq "NULL"}
}
set free {}
foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]] && [dict exists [lreverse $spare_masters] [[$inst getMaster] getName]]
        && [spare_is_free $inst]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
dict for {kind master} $spare_masters {
    puts [format "metal eco: %3d free %s" [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}] $master]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_point {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "[$net getName] has no driver"
    }
    centre [$driver getInst]
}

# where each spare should stand: the mean of what it connects to, the reset aside, settled over a few rounds
set outputs {}
foreach entry $entries {
    dict set outputs [lindex $entry 0] $entry
}
set points {}
set fixed {}
foreach entry $entries {
    set fixed_points {}
    foreach {pin symbol} [lindex $entry 2] {
        if {$pin ne "RESET_B" && [dict exists $symbols $symbol] && ![dict exists $outputs $symbol]} {
            lappend fixed_points [net_point [dict get $symbols $symbol]]
        }
    }
    foreach reconnect $reconnects {
        if {[lindex $reconnect 2] eq [lindex $entry 0]} {
            lappend fixed_points [centre [lindex $reconnect 0]]
        }
    }
    dict set fixed [lindex $entry 0] $fixed_points
}
set all_fixed [concat {*}[dict values $fixed]]
set start [list [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 0}]] / [llength $all_fixed]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 1}]] / [llength $all_fixed]}]]
foreach entry $entries {
    dict set points [lindex $entry 0] $start
}
for {set round 0} {$round < 30} {incr round} {
    foreach entry $entries {
        set symbol [lindex $entry 0]
        set near [dict get $fixed $symbol]
        foreach {pin input} [lindex $entry 2] {
            if {[dict exists $outputs $input]} {
                lappend near [dict get $points $input]
            }
        }
        foreach other $entries {
            foreach {pin input} [lindex $other 2] {
                if {$input eq $symbol && $pin ne "RESET_B"} {
                    lappend near [dict get $points [lindex $other 0]]
                }
            }
        }
        dict set points $symbol [list [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / [llength $near]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / [llength $near]}]]
    }
}

# the nearest free spare of each kind, within the repeater length of its place
set used {}
foreach entry $entries {
    lassign $entry symbol kind
    set master [dict get $spare_masters $kind]
    lassign [dict get $points $symbol] x y
    set best ""
    set best_distance 0
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        lassign [centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "" || [microns $best_distance] > $repeater_length} {
        error "no free $master within $repeater_length um of ([microns $x], [microns $y]) for $symbol"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set used $symbol [list $best [microns $best_distance]]
}

# connections
set new_loads {}
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
# spares and their tie nets are dont_touch, which stops a connection, so each is freed for it and held again
proc attach {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
        $old setDoNotTouch [lindex $held 1]
    }
    $iterm connect $net
    lappend ::new_loads [list $net $iterm]
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 2]
    touch $net
}
foreach entry $entries {
    lassign $entry symbol kind
    set inst [lindex [dict get $used $symbol] 0]
    if {$kind eq "flop"} {
        set net [[$inst findITerm Q] getNet]
    } else {
        set net [odb::dbNet_create $block eco_$symbol]
        set master [[$inst getMaster] getName]
        $inst setDoNotTouch 0
        [$inst findITerm [dict get [concat [list $master Y] $output_pins] $master]] connect $net
        $inst setDoNotTouch 1
    }
    dict set symbols $symbol $net
    touch $net
}
foreach entry $entries {
    lassign $entry symbol kind pins
    set inst [lindex [dict get $used $symbol] 0]
    foreach {pin input} $pins {
        if {![dict exists $symbols $input]} {
            error "$symbol reads $input, which names no net"
        }
        attach [$inst findITerm $pin] [dict get $symbols $input]
    }
}
foreach reconnect $reconnects {
    lassign $reconnect inst pin symbol
    attach [$inst findITerm $pin] [dict get $symbols $symbol]
}

# revision bits: the loads move to the other tie cell of the pair, whose output net has none
proc loads {net} {
    if {$net eq "NULL"} {
        return {}
    }
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}
foreach revision $revisions {
    lassign $revision bit value
    set high [[instance "u_regfile.u_revision.g_bit\[$bit\].u_high"] findITerm L_HI]
    set low [[instance "u_regfile.u_revision.g_bit\[$bit\].u_low"] findITerm L_LO]
    lassign [expr {$value ? [list $high $low] : [list $low $high]}] to from
    if {[llength [loads [$from getNet]]] == 0 || [llength [loads [$to getNet]]] > 0} {
        error "revision bit $bit is already $value"
    }
    if {[$to getNet] eq "NULL"} {
        $to connect [odb::dbNet_create $block eco_revision_$bit]
    }
    foreach iterm [loads [$from getNet]] {
        attach $iterm [$to getNet]
    }
    puts "metal eco: revision bit $bit now $value, from [[$to getInst] getName]"
}

# a new load beyond the repeater length from its net's driver takes a spare buffer halfway
proc reach {from to} {
    lassign [centre $from] from_x from_y
    lassign [centre $to] to_x to_y
    microns [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}
# a spare buffer between a net's driver and one of its new loads, placed to halve the reach
set repeaters {}
proc repeat_load {net iterm {near_driver 0}} {
    set driver [[$net getFirstOutput] getInst]
    set best ""
    foreach inst [dict get $::free sg13g2_buf_4] {
        set cost [expr {max([reach $driver $inst], [reach $inst [$iterm getInst]])}]
        if {$near_driver && [reach $inst [$iterm getInst]] <= $::repeater_length} {
            set cost [reach $driver $inst]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq "" || [reach $driver $best] > $::repeater_length || [reach $best [$iterm getInst]] > $::repeater_length} {
        error "no free sg13g2_buf_4 within $::repeater_length um of both [$driver getName] and [[$iterm getInst] getName]"
    }
    dict set ::free sg13g2_buf_4 [lsearch -all -inline -not -exact [dict get $::free sg13g2_buf_4] $best]
    set output [odb::dbNet_create $::block eco_repeat_[llength $::repeaters]]
    $best setDoNotTouch 0
    [$best findITerm X] connect $output
    $best setDoNotTouch 1
    attach [$best findITerm A] $net
    attach $iterm $output
    lappend ::repeaters [list [$output getName] $best [reach $driver $best] [reach $best [$iterm getInst]]]
}
foreach load $new_loads {
    lassign $load net iterm
    if {[$iterm getNet] ne $net || [$net getSigType] in {RESET POWER GROUND}} {
        continue
    }
    if {[reach [[$net getFirstOutput] getInst] [$iterm getInst]] > $repeater_length} {
        repeat_load $net $iterm
    }
}

# a new load whose slew on the placement's estimate exceeds the change's own bar takes the free spare buffer nearest
# its driver, so that the buffer drives the long wire; one beside the load left the weak driver on it
estimate_parasitics -placement
set slow_loads {}
foreach load $new_loads {
    lassign $load net iterm
    if {[$iterm getNet] ne $net || [$net getSigType] in {RESET POWER GROUND}} {
        continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $metal_eco_slew} {
        lappend slow_loads [list $slew $net $iterm]
    }
}
# the slowest first, so that it takes the buffer nearest its driver
foreach load [lsort -real -decreasing -index 0 $slow_loads] {
    lassign $load slew net iterm
    puts [format "metal eco: %.3f ns at %s/%s on the estimate, a spare buffer before it" $slew \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    repeat_load $net $iterm 1
}

# hold at each register that the change feeds, on the placement's wire estimate, with a spare delay cell before
# any that keeps less than the last repair's margin of 0.05 ns
estimate_parasitics -placement
set delays {}
set endpoints [lmap reconnect $reconnects { list [lindex $reconnect 0] [lindex $reconnect 1] }]
foreach entry $entries {
    if {[lindex $entry 1] eq "flop"} {
        lappend endpoints [list [lindex [dict get $used [lindex $entry 0]] 0] D]
    }
}
foreach endpoint $endpoints {
    lassign $endpoint inst pin
    set iterm [$inst findITerm $pin]
    set slack [get_property [get_pins "[$inst getName]/$pin"] slack_min]
    puts [format "metal eco: hold slack %.3f ns at %s/%s" $slack [$inst getName] $pin]
    if {$slack >= 0.05} {
        continue
    }
    set best ""
    foreach delay [dict get $free sg13g2_dlygate4sd3_1] {
        set cost [reach $delay $inst]
        if {$best eq "" || $cost < $best_cost} {
            set best $delay
            set best_cost $cost
        }
    }
    if {$best eq "" || $best_cost > $repeater_length} {
        error "no free sg13g2_dlygate4sd3_1 within $repeater_length um of [$inst getName]"
    }
    dict set free sg13g2_dlygate4sd3_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_dlygate4sd3_1] $best]
    set output [odb::dbNet_create $block eco_delay_[llength $delays]]
    $best setDoNotTouch 0
    [$best findITerm X] connect $output
    $best setDoNotTouch 1
    attach [$best findITerm A] [$iterm getNet]
    attach $iterm $output
    lappend delays [list [$output getName] $best $best_cost $best_cost]
}

# reach from each changed net's driver to its furthest load, against the repeater length
set over {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "$name has no driver after the change"
    }
    if {[$net getSigType] in {RESET POWER GROUND}} {
        continue
    }
    set reach 0
    foreach iterm [$net getITerms] {
        set reach [expr {max($reach, [reach [$driver getInst] [$iterm getInst]])}]
    }
    if {$reach > $repeater_length} {
        lappend over "$name ([format %.0f $reach] um)"
    }
}
if {[llength $over]} {
    error "changed nets reach further than $repeater_length um: [join $over {, }]"
}

# spares used
set report [open $flow_dir/13_metal_eco.spares.txt w]
puts $report [format "%-18s %-22s %-24s %10s %10s %9s" symbol master spare x y distance]
foreach entry $entries {
    set symbol [lindex $entry 0]
    lassign [dict get $used $symbol] inst distance
    lassign [centre $inst] x y
    puts $report [format "%-18s %-22s %-24s %10.1f %10.1f %9.1f" $symbol [[$inst getMaster] getName] [$inst getName] \
        [microns $x] [microns $y] $distance]
}
foreach repeater [concat $repeaters $delays] {
    lassign $repeater net inst before after
    lassign [centre $inst] x y
    puts $report [format "%-18s %-22s %-24s %10.1f %10.1f %9.1f" $net [[$inst getMaster] getName] [$inst getName] \
        [microns $x] [microns $y] [expr {max($before, $after)}]]
}
close $report

# the changed nets lose their wires, and the router takes them alone, below the held layers
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set list [open $flow_dir/13_metal_eco.nets.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
puts "metal eco: [llength $entries] spares used, [llength $revisions] revision bits, [dict size $touched] nets to route"

save_stage 13_metal_connect
