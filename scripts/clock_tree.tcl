source [file join [file dirname [info script]] .. flow settings.tcl]

# limits of the specification, counted from the core_clk port
set insertion_limit 3.5
set skew_limit 0.7
# the clock of each mode, whether its insertion is judged, and the macro clock pins that it must reach
# The rx, tx and spi trees are held to the same skew; their insertion is reported only.
set checked_clocks {
    func core_clk 1 {A_CLK}
    func rx_clk 0 {}
    func tx_clk 0 {B_CLK}
    func spi_sck 0 {}
    shift scan_clk 1 {A_CLK B_CLK}
}

set report_file build/checks/clock_tree.txt
source [file join [file dirname [info script]] timing_session.tcl]

# latest arrival of the clock's rising edge at each given pin, with the constraints' derates
# A pin behind an inversion (a falling-edge flop, a latch's GATE_N) falls on that edge, so both pin edges are read.
proc arrivals_at {clock scene pins} {
    set found {}
    foreach pin $pins {
        foreach pin_edge {rise fall} {
            set paths [[lindex [$pin vertices] 0] path_iterator $pin_edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_scene tag_clock]
                    && $tag_scene eq $scene && $tag_clock eq $clock} {
                    set time [sta::time_sta_ui [$path arrival]]
                    if {![dict exists $found [get_full_name $pin]] || $time > [dict get $found [get_full_name $pin]]} {
                        dict set found [get_full_name $pin] $time
                    }
                }
            }
            $paths finish
        }
    }
    return $found
}

proc clock_arrivals {clock scene} {
    arrivals_at $clock $scene [all_registers -clock [get_clocks $clock] -clock_pins]
}

# core-side output of the input pad on a clock's port
proc pad_output {clock} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
            return [get_pins "[[$iterm getInst] getName]/p2c"]
        }
    }
    return {}
}

proc macro_pins {names} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name $names {
                if {[$inst findITerm $name] ne "NULL"} {
                    lappend pins "[$inst getName]/$name"
                }
            }
        }
    }
    return $pins
}

# every pin of a clock's tree from its port: pads, buffers, inverters, gates, muxes, and the clock pins they feed
proc tree_pins {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set pins {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        # port nets reach the pads by abutment and carry no wire
        if {![llength [$net getBTerms]]} {
            dict set ::tree_nets [$net getName] 1
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            lappend pins "[$inst getName]/$pin"
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set output {}
            if {[string match sg13g2_IOPadIn $master] && $pin eq "pad"} {
                set output p2c
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output X
            } elseif {[regexp {^sg13g2_inv} $master]} {
                set output Y
            } elseif {[regexp {^sg13g2_mux2} $master] && $pin in {A0 A1}} {
                set output X
            } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
                set output GCLK
            }
            if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
                lappend pins "[$inst getName]/$output"
                lappend nets [[$inst findITerm $output] getNet]
            }
        }
    }
    return $pins
}

# a slew limit on clock paths in a mode's constraints and the files they source, or none
proc clock_slew_limit {file} {
    set limit {}
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach line [split [string map {"\\\n" " "} $text] "\n"] {
        set found {}
        if {[regexp {^\s*source\s+(.*)$} $line -> target]} {
            set target [subst [string map [list {[info script]} [list $file]] [string trim $target]]]
            set found [clock_slew_limit $target]
        } elseif {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
            foreach word [lrange $line 1 end] {
                if {[string is double -strict $word]} {
                    set found $word
                    break
                }
            }
        }
        if {$found ne "" && ($limit eq "" || $found < $limit)} {
            set limit $found
        }
    }
    return $limit
}

proc worst_slew {pins scene_name} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $scene_name} {
            break
        }
    }
    set worst 0.0
    set worst_pin {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set text [$vertex slew_scenes_string $edge [list $scene] max 0 4]
                if {[regexp {([-0-9.]+)\s*$} $text -> slew] && $slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
            }
        }
    }
    return [list $worst $worst_pin]
}

set failures 0
set tree_nets {}
set report [open $report_file w]
proc say {text} {
    puts $text
    puts $::report $text
}
say "database $database"
say "parasitics $parasitics"
say "arrivals are the latest arrivals of the clock's rising edge at the register, latch and macro clock pins, whichever way the pin switches, counted from the clock's port with the board driver of the constraints and their late derate"
foreach {mode clock judged pin_names} $checked_clocks {
    set_mode $mode
    foreach corner [dict keys $corner_files] {
        set scene ${corner}_$mode
        set_scene $scene
        set arrivals [clock_arrivals $clock $scene]
        if {[dict size $arrivals] == 0} {
            say "FAIL $clock $scene: no propagated arrival at any clock pin"
            incr failures
            continue
        }
        set ranked [lsort -real -stride 2 -index 1 $arrivals]
        lassign [lrange $ranked 0 1] earliest_pin earliest
        lassign [lrange $ranked end-1 end] latest_pin latest
        set skew [expr {$latest - $earliest}]
        set pad_pin [pad_output $clock]
        set pad [dict values [arrivals_at $clock $scene $pad_pin]]
        if {[llength $pad] != 1} {
            say "FAIL $clock $scene: no arrival at the output of the clock's input pad"
            incr failures
            continue
        }
        set verdict [expr {(!$judged || $latest <= $insertion_limit) && $skew <= $skew_limit ? "pass" : "FAIL"}]
        if {$verdict ne "pass"} {
            incr failures
        }
        set limit [expr {$judged ? [format "limit %.1f" $insertion_limit] : "not judged"}]
        say [format "%s %s %s: insertion %.3f ns from the port (%s), %.3f from %s, skew %.3f ns (limit %.1f) over %d clock pins, earliest %s, latest %s" \
            $verdict $clock $scene $latest $limit [expr {$latest - $pad}] [get_full_name $pad_pin] \
            $skew $skew_limit [dict size $arrivals] $earliest_pin $latest_pin]
        set missing {}
        foreach pin [macro_pins $pin_names] {
            if {[dict exists $arrivals $pin]} {
                say [format "    %-40s %.3f" $pin [dict get $arrivals $pin]]
            } else {
                lappend missing $pin
            }
        }
        if {[llength $missing]} {
            say "FAIL $clock $scene: no arrival at the macro clock pins $missing"
            incr failures
        }
    }
}
# clock slew, judged where a mode's constraints limit it on clock paths
foreach {mode file} $mode_constraints {
    set_mode $mode
    set limit [clock_slew_limit $file]
    set pins {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend pins {*}[tree_pins [get_full_name $source]]
        }
    }
    set pins [lsort -unique $pins]
    foreach corner [dict keys $corner_files] {
        set scene ${corner}_$mode
        set_scene $scene
        lassign [worst_slew $pins $scene] worst worst_pin
        if {![llength $pins] || $worst_pin eq ""} {
            say "FAIL clock slew $scene: no clock tree pins found"
            incr failures
        } elseif {$limit eq ""} {
            say [format "clock slew %s: worst %.3f ns at %s over %d tree pins; the constraints set no clock-path limit, so it is not judged" \
                $scene $worst $worst_pin [llength $pins]]
        } else {
            set verdict [expr {$worst <= $limit ? "pass" : "FAIL"}]
            if {$verdict ne "pass"} {
                incr failures
            }
            say [format "%s clock slew %s: worst %.3f ns (limit %s) at %s over %d tree pins" $verdict $scene $worst $limit $worst_pin [llength $pins]]
        }
    }
}

# a net that a parasitics file lacks would be timed without wires, so every tree net inside the pads must be in each file
if {[info exists ::env(CHECK_SPEF_DIR)]} {
    foreach {corner names} $corner_files {
        set file $::env(CHECK_SPEF_DIR)/[lindex $names 3].spef
        set stream [open $file]
        set present {}
        while {[gets $stream line] >= 0} {
            if {[regexp {^\*(?:\d+|D_NET)\s+(\S+)} $line -> name]} {
                dict set present [string map {\\ {}} $name] 1
            }
        }
        close $stream
        set absent [lmap net [dict keys $tree_nets] {
            if {[dict exists $present [string map {\\ {}} $net]]} continue
            set net
        }]
        if {[llength $absent]} {
            say "FAIL $file lacks [llength $absent] clock tree nets, first [lindex $absent 0]"
            incr failures
        }
    }
}

close $report
if {$failures} {
    puts "clock_tree: $failures failures, see $report_file"
    exit 1
}
puts "clock_tree: pass"
