source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_scenes 11_route
read_constraints_after_tree
set_thread_count $threads

# sign-off's parasitics of this very layout, one file a corner
set parasitics build/signoff/$design/parasitics
if {[info exists ::env(ECO_PARASITICS)]} {
    set parasitics $::env(ECO_PARASITICS)
}
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    set spef $parasitics/$file
    if {![file exists $spef]} {
        error "no parasitics at $spef: run sign-off on 11_route first"
    }
    if {[file mtime $spef] < [file mtime $flow_dir/11_route.odb]} {
        error "$spef is older than 11_route.odb"
    }
    foreach mode {func shift} {
        read_spef -corner ${corner}_$mode $spef
    }
}
report_scenes signoff
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/12_eco.before.drv.txt

# each cell's master and nets before the repair
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] \
        [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
}

global_route -start_incremental
# the last split of long wires, after every stage that moves cells, with 5% in hand for legalizing the new repeaters
repair_design -max_wire_length [expr {0.95 * $repeater_length}]
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
# Only the ends under the hold margin are repaired, with the tool's own option for it (hold_repair_options). Padding
# the ends that met the margin as well took 928 hold buffers (6,800 um2, 0.2% of the core) for five ends under it on
# the layout with spare cells, and put the final layout over 52%.
repair_timing -hold -hold_margin 0.05 {*}$hold_repair_options

# only new and resized cells move while the rest stay locked
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# nets whose pins changed lose their wires and are routed again
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set removed 0
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    }
    if {$inst eq "NULL" || $inst in $changed} {
        foreach net [lindex $state 1] {
            if {$net ne "" && [$block findNet $net] ne "NULL"} {
                dict set touched $net 1
            }
        }
    }
}
# a net that the router left open, which the extraction joins only in part, is routed again too
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial [lindex [regexp -inline {Found \d+ partially unannotated drivers\.\n((?: \S+\n?)*)} $annotation] 1]
foreach pin $partial {
    set net [get_nets -of_objects [get_pins $pin]]
    dict set touched [get_full_name $net] 1
    puts "eco: $pin drives a net that the extraction joins only in part"
}
puts "eco: [llength $changed] new or resized cells, $removed removed, [dict size $touched] nets to route again"
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $flow_dir/12_eco.congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_dir/12_eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $flow_dir/12_eco.antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
check_spares

# saved before extraction, which drops the router's patches
save_stage 12_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/12_eco.spef
read_extraction $flow_dir/12_eco.spef
report_scenes eco
report_clocks eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/12_eco.drv.txt
