# clock leaves of the ECO's new flops and of the register file, read in a timing session with scenes defined

proc leaf_nets {block pattern} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        dict set nets [[$clock getNet] getName] 1
    }
    return [dict keys $nets]
}

proc leaf_sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc leaf_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

# width and height in um of the box around the sinks' centres, and the driver's distance from their mean
proc leaf_spread {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set offset 0.0
    set driver [leaf_driver $net]
    if {$driver ne ""} {
        set box [$driver getBBox]
        set offset [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $mean_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $mean_y)) / $unit}]
    }
    list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $unit}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}] $offset
}

proc scene_named {name} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $name} {
            return $scene
        }
    }
    error "no scene $name"
}

proc pins_worst_slew {pins scene_name} {
    set scene [scene_named $scene_name]
    set worst ""
    foreach name $pins {
        foreach vertex [[get_pins $name] vertices] {
            foreach edge {rise fall} {
                set text [$vertex slew_scenes_string $edge [list $scene] max 0 4]
                if {![regexp {([-0-9.]+)\s*$} $text -> slew]} {
                    error "no slew at $name in $scene_name: $text"
                }
                if {$worst eq "" || $slew > $worst} {
                    set worst $slew
                }
            }
        }
    }
    return $worst
}

# latest arrival of the clock's rising edge at each pin, with the constraints' derates
proc pins_clock_arrivals {clock scene_name pins} {
    set found {}
    foreach name $pins {
        set pin [get_pins $name]
        set latest ""
        foreach pin_edge {rise fall} {
            set paths [[lindex [$pin vertices] 0] path_iterator $pin_edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_scene tag_clock]
                    && $tag_scene eq $scene_name && $tag_clock eq $clock} {
                    set time [sta::time_sta_ui [$path arrival]]
                    if {$latest eq "" || $time > $latest} {
                        set latest $time
                    }
                }
            }
            $paths finish
        }
        if {$latest eq ""} {
            error "no $clock arrival at $name in $scene_name"
        }
        lappend found $latest
    }
    return $found
}

# the new leaves' clock slew at the slow corner against the tree's aim, a line each; returns the count over it
proc check_new_leaf_slews {block scene_name aim} {
    set over 0
    set nets [lsort -dictionary [lmap net [$block getNets] {
        if {![string match eco_clknet_leaf_* [$net getName]]} continue
        set net
    }]]
    if {![llength $nets]} {
        error "no new clock leaf in the design"
    }
    foreach net $nets {
        set slew [pins_worst_slew [leaf_sink_pins $net] $scene_name]
        set verdict [expr {$slew <= $aim ? "pass" : "FAIL"}]
        if {$verdict ne "pass"} {
            incr over
        }
        puts [format "%s leaf %s (%s, %d sinks): clock slew %.3f ns at %s, aim %.3f" $verdict [$net getName] \
            [[[leaf_driver $net] getMaster] getName] [llength [leaf_sink_pins $net]] $slew $scene_name $aim]
    }
    return $over
}
