source flow/common.tcl
source flow/scenes.tcl
open_scenes 0_start
read_constraints_after_tree
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]

# a netlist name as the database keeps it, with the brackets that are not bus bits escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

# the edits that the cone copy wrote: new cells and nets, and the changed registers' data pins moved onto them
set added {}
set cut_nets {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    lassign $line command first second third
    switch $command {
        cell {
            set inst [odb::dbInst_create $block [$db findMaster $second] [db_name $first]]
            if {$inst eq "NULL"} {
                error "cannot make $first ($second)"
            }
            lappend added $inst
        }
        net {
            if {[odb::dbNet_create $block $first] eq "NULL"} {
                error "cannot make net $first"
            }
        }
        join {
            set iterm [[find_cell $second] findITerm $third]
            if {[$iterm getNet] ne "NULL"} {
                error "$second/$third is already on [[$iterm getNet] getName]"
            }
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [$block findNet [db_name $first]]
            }
            if {$net eq "NULL"} {
                error "no net $first"
            }
            $iterm connect $net
        }
        cut {
            set iterm [[find_cell $first] findITerm $second]
            lappend cut_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
        default {
            error "unknown edit: $line"
        }
    }
}
close $edits
puts "cones: [llength $added] cells added"

# gates behind the moved pins that now drive nothing, back to the first gate that still has a load
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set nets $cut_nets
while {[llength $nets]} {
    set name [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master isPad]} {
        continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [has_loads [$iterm getNet]]} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
            lappend nets [$input getName]
            lappend cut_nets [$input getName]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    $inst setDoNotTouch false
    $net setDoNotTouch false
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "cones: [llength $removed] cells removed"
set report [open $flow_dir/1_cones.removed.txt w]
puts $report [join [lsort $removed] \n]
close $report

# the new registers are scan flops on the enable of the register file's flops
set enable NULL
foreach inst [$block getInsts] {
    if {[string match u_regfile.* [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
        set enable [[$inst findITerm SCE] getNet]
        break
    }
}
foreach inst $added {
    if {[$inst findITerm SCE] ne "NULL"} {
        [$inst findITerm SCE] connect $enable
    }
}
set report [open $flow_dir/1_cones.lost.txt w]
puts $report [join [lsort -unique $cut_nets] \n]
close $report
set report [open $flow_dir/1_cones.added.txt w]
puts $report [join [lmap inst $added {$inst getName}] \n]
close $report

connect_supplies
save_stage 1_cones
