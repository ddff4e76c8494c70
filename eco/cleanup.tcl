source flow/common.tcl
source flow/scenes.tcl

read_libraries
read_def $flow_dir/4_route.def
set block [ord::get_db_block]
set_thread_count $threads

# the nets of the markers that the held routing left
set marked {}
set report [read [open $::env(ECO_MARKERS)]]
foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $report] {
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
            lappend marked $name
        }
    }
}
set marked [lsort -unique $marked]
puts "cleanup: [llength $marked] nets in the held routing's markers"

# a diode beside each gate input of a net that broke an antenna rule, placed with every other cell locked
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach name [split [string trim [read [open $::env(ECO_ANTENNA_NETS)]]] \n] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq $diode} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set cell [odb::dbInst_create $block $diode "eco_antenna_cleanup_[llength $diodes]"]
        [$cell findITerm A] connect $net
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        lappend diodes $cell
    }
    lappend marked $name
}
if {[llength $diodes]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    connect_supplies
}
set marked [lsort -unique $marked]
puts "cleanup: [llength $diodes] diodes, [llength $marked] nets to route again"

proc wiring {block} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set text ""
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            append text "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape isVia];"
        }
        dict set found [$net getName] $text
    }
    return $found
}

if {[llength $marked]} {
    set before [wiring $block]
    routing_layers
    global_route -start_incremental
    foreach name $marked {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $flow_dir/4_cleanup.congestion.rpt

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $flow_dir/4_cleanup.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set markers [regexp -all {violation type:} [read [open $flow_dir/4_cleanup.drc.rpt]]]
    if {$markers > 0} {
        error "$markers markers left after the cleanup"
    }

    set after [wiring $block]
    set moved {}
    dict for {name text} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $text} {
            lappend moved $name
        }
    }
    set list [open $flow_dir/4_cleanup.moved.txt w]
    puts $list [join $moved \n]
    close $list
    puts "cleanup: [llength $moved] nets rewired, [llength [lsearch -all -inline -not -exact [lmap name $moved {expr {$name in $marked ? "" : $name}}] ""]] of them beside the markers"
}

if {[check_antennas] > 0} {
    error "antenna violations after the cleanup"
}
write_def $flow_dir/4_cleanup.def
