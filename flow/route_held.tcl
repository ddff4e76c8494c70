source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

foreach name {ECO_DEF_IN ECO_NETS ECO_DEF_OUT ECO_WORK} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set work $::env(ECO_WORK)
file mkdir $work

read_libraries
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

# nets to route
set routed {}
set input [open $::env(ECO_NETS)]
foreach name [split [read $input] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of $::env(ECO_NETS) is not in the design"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "net $name is a supply or special net"
    }
    dict set routed [$net getName] $net
}
close $input
if {[dict size $routed] == 0} {
    error "$::env(ECO_NETS) lists no nets"
}

# Every other signal net becomes special, its wires copied shape by shape into special wires, so that the
# router takes them as fixed metal. Regular wires, even FIXED ones, are moved by the router to make way.
# Note that held clock nets keep their shapes but not their non-default spacing.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $routed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] nets held with $held_shapes shapes, [dict size $routed] to route"

proc held_metal {nets} {
    set boxes {}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            error "held net [$net getName] got regular wiring"
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                append boxes "[$box isVia] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\n"
            }
        }
    }
    return $boxes
}
set metal_before [held_metal $held]
set cells_before [llength [$block getInsts]]

# the flow's adjustments, with the tracks of the DEF, and the layers below the held ones
routing_layers
set layers $metal_eco_layers
set_routing_layers -signal $layers -clock $layers
global_route -congestion_report_file $work/global_route.congestion.rpt

lassign [split $layers -] bottom_layer top_layer
set drc_report $work/detailed_route.drc.rpt

# the router's markers
proc markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set input [open $report]
    set text [read $input]
    close $input
    set count [regexp -all -line {^\s*violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "$report holds no marker that could be read"
    }
    return $count
}

proc antenna_nets {routed} {
    set found {}
    dict for {name net} $routed {
        if {[$net getWire] ne "NULL" && [check_antennas -net $name] > 0} {
            lappend found $name
        }
    }
    return $found
}

# a routed net that breaks an antenna rule gets a metal bridge, and the router then clears what the bridge broke
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set markers [markers $drc_report]
set antenna_nets [antenna_nets $routed]
puts "eco: $markers DRC markers after detailed routing, [llength $antenna_nets] nets with antenna violations"
if {[llength $antenna_nets] > 0} {
    repair_antennas -jumper_only
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set markers [markers $drc_report]
    set antenna_nets [antenna_nets $routed]
    puts "eco: $markers DRC markers after bridges and routing again, [llength $antenna_nets] nets with antenna violations"
}

# held metal and cells as before, every listed net wired
if {[held_metal $held] ne $metal_before} {
    error "the router changed held wiring"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "the router added or removed cells, which the DEF splice would lose"
}
set unrouted {}
dict for {name net} $routed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
puts "eco: [llength $unrouted] nets unrouted"
if {[llength $unrouted] > 0} {
    error "routing failed: unrouted {$unrouted}, antenna {$antenna_nets}, $markers markers in $drc_report"
}

# Only the listed nets are taken from this session, and DEF has no special wire of odd width, so the
# held nets lose their copies before the DEF is written.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}

# the listed nets' wiring into a copy of the input DEF
write_def $work/routed.def
exec python3 [file join [file dirname [info script]] .. scripts splice_nets.py] \
    $::env(ECO_DEF_IN) $work/routed.def $::env(ECO_NETS) $::env(ECO_DEF_OUT) >@ stdout 2>@ stderr

# a layout with markers or antenna violations is still written, for the cleanup after the last pass
if {[llength $antenna_nets] > 0 || $markers > 0} {
    error "routing failed: unrouted {}, antenna {$antenna_nets}, $markers markers in $drc_report"
}
