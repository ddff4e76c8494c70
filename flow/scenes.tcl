# both corners in both modes, as sign-off times them; shift paths get their hold repair in their own mode
set corner_libraries(slow) $liberty_files
set corner_libraries(fast) [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend corner_libraries(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set mode_constraints {func constraints/yildun_func.sdc shift constraints/yildun_shift.sdc}
set scenes {slow_func fast_func slow_shift fast_shift}

proc open_scenes {name} {
    foreach corner {slow fast} {
        foreach file $::corner_libraries($corner) {
            read_liberty $file
        }
    }
    read_db $::flow_dir/$name.odb
    foreach {mode file} $::mode_constraints {
        read_sdc -mode $mode $file
    }
    foreach {mode file} $::mode_constraints {
        foreach corner {slow fast} {
            define_scene ${corner}_$mode -mode $mode -liberty $::corner_libraries($corner)
        }
    }
    set_mode func
    source $::wire_rc
    set_dont_use $::dont_use
}

# port budgets count from the tree's mean arrival, so each mode reads its constraints again once the tree stands
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    foreach {mode file} $::mode_constraints {
        read_sdc -mode $mode $file
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc report_scenes {stage} {
    puts "$stage: scene       setup_wns  setup_tns  hold_wns   hold_tns (ns)"
    foreach scene $::scenes {
        puts [format "$stage: %-10s %9.3f %10.3f %9.3f %10.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# latest arrival of the rising edge at the given pins of a clock
proc arrivals_at {clock scene pins} {
    set_scene $scene
    set found {}
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]
                && $corner eq $scene && $name eq $clock} {
                dict set found [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    set_mode func
    return $found
}

# at each register and macro clock pin of a clock, or at the macros alone
proc clock_arrivals {clock scene {macros_only 0}} {
    set_scene $scene
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {!$macros_only || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    arrivals_at $clock $scene $pins
}

proc report_insertion {stage clock scene} {
    set arrivals [clock_arrivals $clock $scene]
    if {![dict size $arrivals]} {
        error "$clock has no propagated arrivals in $scene"
    }
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    set earliest [lindex $ranked 1]
    set latest [lindex $ranked end]
    set_scene $scene
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set pad_pin [sta::db_to_sta_pin [[find_instance u_pad_$port sg13g2_IOPad*] findITerm p2c]]
    set pad [lindex [dict values [arrivals_at $clock $scene [list $pad_pin]]] 0]
    puts [format "$stage: %-8s %-10s insertion %.3f ns from the port, %.3f from the pad output, skew %.3f ns over %d pins, from %s to %s" \
        $clock $scene $latest [expr {$latest - $pad}] [expr {$latest - $earliest}] [dict size $arrivals] \
        [lindex $ranked 0] [lindex $ranked end-1]]
    dict for {pin time} [clock_arrivals $clock $scene 1] {
        puts [format "$stage:   %-40s %.3f" $pin $time]
    }
}

proc report_clocks {stage} {
    foreach {clock scene} {
        core_clk slow_func core_clk fast_func rx_clk slow_func tx_clk slow_func spi_sck slow_func
        scan_clk slow_shift scan_clk fast_shift
    } {
        report_insertion $stage $clock $scene
    }
}

# Metal2 and Metal3 kept loose for pin access, so that detailed routing stays short
proc routing_layers {} {
    set_routing_layers -signal $::signal_layers -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal1 0.8
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15

    # Metal5 over an SRAM also carries its grid straps and couples into the array, so the channels beside it come first
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]] -layer Metal5 -adjustment 0.7
        }
    }
}

# The extraction here loads each signal port's net, which joins its pad by abutment and its bond pad by pin
# shapes alone, with 1.5 pF on the pad pin. Sign-off extracts no such net and times it on the pad's Liberty
# capacitance, so those nets are left out of the file that the timer reads.
proc read_extraction {file} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL"} {
            dict set ports [$bterm getName] 1
        }
    }
    set input [open $file]
    set output [open [file rootname $file].timed.spef w]
    set port_nets {}
    set dropped 0
    set skip 0
    while {[gets $input line] >= 0} {
        if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $ports [string map {\\ {}} $name]]} {
            dict set port_nets $index 1
        } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
            set skip [expr {[dict exists $port_nets $net] || [dict exists $ports [string map {\\ {}} $net]]}]
            incr dropped $skip
        }
        if {!$skip} {
            puts $output $line
        } elseif {$line eq "*END"} {
            set skip 0
        }
    }
    close $input
    close $output
    puts "read_extraction: [dict size $ports] signal ports, $dropped of their nets left out"
    read_spef [file rootname $file].timed.spef
}
