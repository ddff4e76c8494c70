source [file join [file dirname [info script]] .. flow settings.tcl]

# the chip's abstract and one corner's timing model, read into a board netlist as a user would
set abstract $::env(HANDOFF_LEF)
set model $::env(HANDOFF_LIBERTY)
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# netlist ports, one bit a line, and the chip's supply nets
set expected {}
set stream [open $::env(HANDOFF_PORTS)]
foreach line [split [string trim [read $stream]] \n] {
    lassign $line name direction
    dict set expected $name $direction
}
close $stream
set supplies $::env(HANDOFF_SUPPLIES)

read_lef [lindex $lef_files 0]
read_lef $abstract
read_liberty $model
read_verilog $::env(HANDOFF_BOARD)
link_design ${design}_board

# abstract pins against the netlist
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$abstract has no macro $design"
    exit 1
}
set lef_pins {}
set lef_supplies {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set kind [$term getSigType]
    if {$kind in {POWER GROUND}} {
        if {$name ni $supplies} {
            fail "abstract supply pin $name is not a supply of the layout"
        }
        lappend lef_supplies $name
        continue
    }
    dict set lef_pins $name [string tolower [$term getIoType]]
    if {[llength [$term getMPins]] == 0} {
        fail "abstract pin $name has no shape"
    }
}
foreach name $supplies {
    if {$name ni $lef_supplies} {
        fail "supply $name has no pin in the abstract"
    }
}

# model pins against the netlist; a bus is listed by its bits
set model_pins {}
set model_names [lmap pin [get_lib_pins */$design/*] {get_property $pin name}]
foreach pin [get_lib_pins */$design/*] {
    set name [get_property $pin name]
    if {[lsearch -glob $model_names "$name\\\[*"] >= 0} {
        continue
    }
    dict set model_pins $name [get_property $pin direction]
}

foreach {view pins} [list abstract $lef_pins model $model_pins] {
    dict for {name direction} $expected {
        if {![dict exists $pins $name]} {
            fail "$view has no pin $name"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "$view pin $name is [dict get $pins $name], the netlist's is $direction"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $expected $name]} {
            fail "$view pin $name is not a port of the netlist"
        }
    }
    puts "$view: [dict size $pins] signal pins"
}

# the model in use: board clocks on the chip's clock pins, no board delay
create_clock -name core_clk -period 8.447 [get_ports core_clk]
create_clock -name rx_clk -period 46.46 [get_ports rx_clk]
create_clock -name tx_clk -period 46.46 [get_ports tx_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_input_delay 0 -clock rx_clk [get_ports {rx_data[*] rx_seg_sync rx_field_sync rx_group_start}]
set_input_delay 0 -clock spi_sck [get_ports {spi_mosi spi_cs_n}]
set_output_delay 0 -clock tx_clk [get_ports {tx_data[*] tx_valid tx_seg_start}]
set_output_delay 0 -clock spi_sck [get_ports spi_miso]
set_load 10.0 [all_outputs]

proc worst_path {kind targets} {
    set worst {}
    foreach end [find_timing_paths -path_delay $kind -to $targets -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property [lindex [get_property $end points] end] arrival] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# outputs end at the board's ports, inputs at the model's own checks
foreach {label kind names} {
    "tx outputs" max {tx_data[*] tx_valid tx_seg_start}
    "tx outputs" min {tx_data[*] tx_valid tx_seg_start}
    "spi output" max {spi_miso}
    "rx inputs" max {rx_data[*] rx_seg_sync rx_field_sync rx_group_start}
    "rx inputs" min {rx_data[*] rx_seg_sync rx_field_sync rx_group_start}
    "spi inputs" max {spi_mosi spi_cs_n}
} {
    if {[string match *output* $label]} {
        set targets [get_ports $names]
    } else {
        set targets [get_pins [lmap name $names {string cat u_chip/ $name}]]
    }
    set found [worst_path $kind $targets]
    if {$found eq {}} {
        fail "the model times no $kind path of the $label"
        continue
    }
    puts [format "%s %s: worst slack %.3f ns, arrival %.3f ns, at %s" $label $kind {*}$found]
}

if {$failures > 0} {
    puts "READBACK FAIL $failures"
    exit 1
}
puts "READBACK PASS"
