source [file join [file dirname [info script]] .. flow settings.tcl]
set report_file build/eco/leaves.txt
source [file join [file dirname [info script]] .. scripts timing_session.tcl]
source [file join [file dirname [info script]] leaf_clock.tcl]

set block [ord::get_db_block]
set aim 0.15
set report [open $report_file w]
proc say {text} {
    puts $text
    puts $::report $text
}
say "database $database"
say "parasitics $parasitics"
say "slew is the worst at the leaf's register clock pins in func mode; insertion is the latest arrival of core_clk's rising edge at them from the port at the slow corner; spread is the box around the sinks' centres, offset the driver's distance from their mean"

set new_nets [lsort -dictionary [lmap net [$block getNets] {
    if {![string match eco_clknet_leaf_* [$net getName]]} continue
    $net getName
}]]
set regfile_nets [lsort -dictionary [lmap name [leaf_nets $block u_regfile.*] {
    if {$name in $new_nets} continue
    set name
}]]
if {![llength $regfile_nets]} {
    say "FAIL no register file leaf found"
    close $report
    exit 1
}

set_mode func
set failures 0
set ranges [dict create]
foreach {kind nets} [list regfile $regfile_nets new $new_nets] {
    foreach name $nets {
        set net [$block findNet $name]
        set pins [leaf_sink_pins $net]
        set slews {}
        foreach corner {slow typical fast} {
            set_scene ${corner}_func
            set slew [pins_worst_slew $pins ${corner}_func]
            lappend slews $slew
            dict lappend ranges $kind,slew,$corner $slew
        }
        set_scene slow_func
        set arrivals [pins_clock_arrivals core_clk slow_func $pins]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        dict lappend ranges $kind,insertion $earliest $latest
        lassign [leaf_spread $net] width height offset
        dict lappend ranges $kind,width $width
        dict lappend ranges $kind,height $height
        set verdict ""
        if {$kind eq "new"} {
            set verdict [expr {[lindex $slews 0] <= $aim ? "pass " : "FAIL "}]
            if {$verdict ne "pass "} {
                incr failures
            }
        }
        say [format "%s%s leaf %s %s %d sinks: slew %.3f %.3f %.3f ns slow typical fast, insertion %.3f to %.3f ns, spread %.1f x %.1f um, offset %.1f um" \
            $verdict $kind $name [[[leaf_driver $net] getMaster] getName] [llength $pins] {*}$slews $earliest $latest $width $height $offset]
    }
}

foreach kind {regfile new} {
    if {![dict exists $ranges $kind,insertion]} {
        say "$kind leaves: none"
        continue
    }
    set line [format "%s leaves: %d, insertion %.3f to %.3f ns at slow, spread up to %.1f x %.1f um" $kind \
        [llength [dict get $ranges $kind,width]] [tcl::mathfunc::min {*}[dict get $ranges $kind,insertion]] \
        [tcl::mathfunc::max {*}[dict get $ranges $kind,insertion]] [tcl::mathfunc::max {*}[dict get $ranges $kind,width]] \
        [tcl::mathfunc::max {*}[dict get $ranges $kind,height]]]
    foreach corner {slow typical fast} {
        set values [dict get $ranges $kind,slew,$corner]
        append line [format ", slew %.3f to %.3f ns %s" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
    }
    say $line
}
close $report
if {$failures} {
    puts "leaves: $failures new leaves over the tree's aim of $aim ns at the slow corner, see $report_file"
    exit 1
}
puts "leaves: pass"
