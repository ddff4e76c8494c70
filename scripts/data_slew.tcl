source [file join [file dirname [info script]] .. flow settings.tcl]
set report_file build/checks/data_slew.txt
source [file join [file dirname [info script]] timing_session.tcl]

# the design's slew limit in a mode's constraints and the files they source, or none
proc data_slew_limit {file} {
    set limit {}
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach line [split [string map {"\\\n" " "} $text] "\n"] {
        set found {}
        if {[regexp {^\s*source\s+(.*)$} $line -> target]} {
            set target [subst [string map [list {[info script]} [list $file]] [string trim $target]]]
            set found [data_slew_limit $target]
        } elseif {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
            set found $value
        }
        if {$found ne "" && ($limit eq "" || $found < $limit)} {
            set limit $found
        }
    }
    return $limit
}

# the outputs' outer pad pins and bond pads drive the board load, and the ports stand for the board
proc faces_board {pin} {
    expr {[string first / $pin] < 0 || [regexp {^(IO_BOND_)?u_pad_[^/]*/pad$} $pin]}
}

set failures 0
set report [open $report_file w]
proc say {text} {
    puts $text
    puts $::report $text
}
say "database $database"
say "parasitics $parasitics"
foreach {mode file} $mode_constraints {
    set limit [data_slew_limit $file]
    if {$limit eq ""} {
        say "FAIL $mode: $file sets no slew limit on the design"
        incr failures
        continue
    }
    set_mode $mode
    foreach corner [dict keys $corner_files] {
        set scene ${corner}_$mode
        set_scene $scene
        set listing [file rootname $report_file].$scene.rpt
        # the ports' nets join the pads by abutment and carry no parasitics, which the timer warns about
        report_check_types -max_slew -violators -scenes $scene > $listing
        set stream [open $listing]
        set core {}
        set board 0
        while {[gets $stream line] >= 0} {
            if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin pin_limit slew slack]} {
                if {[faces_board $pin]} {
                    incr board
                } else {
                    lappend core [list $pin $slew $pin_limit]
                }
            } elseif {[string trim $line] ne "" && ![regexp {^(max slew|max capacitance|max fanout|Pin\s+Limit|-+$|\[WARNING STA-3366\])} [string trim $line]]} {
                say "FAIL $scene: unparsed line in $listing: $line"
                incr failures
            }
        }
        close $stream
        if {[llength $core]} {
            set worst [lindex [lsort -real -decreasing -index 1 $core] 0]
            say [format "FAIL %s: %d pins inside the pad ring over the slew limit (%s), worst %s at %s ns against %s" \
                $scene [llength $core] $limit [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
            incr failures
        } else {
            say "pass $scene: no pin inside the pad ring over the slew limit ($limit ns); $board board-facing pins of the outputs over it, not judged"
        }
    }
}
close $report
if {$failures} {
    puts "data_slew: $failures failures, see $report_file"
    exit 1
}
puts "data_slew: pass"
