source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {CHECK_DB CHECK_SPANS CHECK_SPEF CHECK_REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach name {CHECK_DB CHECK_SPANS CHECK_SPEF} {
    if {![file exists $::env($name)]} {
        puts "FAIL missing $::env($name)"
        exit 1
    }
}
if {[file mtime $::env(CHECK_SPEF)] < [file mtime $::env(CHECK_DB)]} {
    puts "FAIL $::env(CHECK_SPEF) is older than $::env(CHECK_DB)"
    exit 1
}

# slow corner in functional mode, with the sign-off run's parasitics of this layout
foreach file $liberty_files {
    read_liberty $file
}
foreach file $lef_files {
    read_lef $file
}
read_def $::env(CHECK_DB)
set clock_tree_built 1
read_sdc constraints/yildun_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# each span: its name, the source instances, the target data pins and every pin of its nets
set spans [open $::env(CHECK_SPANS)]
set report [open $::env(CHECK_REPORT) w]
set failed 0
while {[gets $spans line] >= 0} {
    lassign $line name sources targets pins
    set source_cells [get_cells -quiet $sources]
    set target_pins [get_pins -quiet $targets]
    set net_pins [get_pins -quiet $pins]
    if {[llength $source_cells] != [llength $sources] || [llength $target_pins] != [llength $targets]
        || [llength $net_pins] != [llength $pins]} {
        puts "FAIL $name: [llength $source_cells] of [llength $sources] sources, [llength $target_pins] of\
            [llength $targets] targets and [llength $net_pins] of [llength $pins] pins found"
        set failed 1
        continue
    }

    set worst_slack ""
    foreach path [find_timing_paths -from $source_cells -to $target_pins -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_end [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst_slack eq ""} {
        puts "FAIL $name: no timed path from the sources to the targets"
        set failed 1
        continue
    }

    set worst_slew 0
    foreach pin $net_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set slew_pin [get_full_name $pin]
        }
    }
    puts $report [join [list $name $worst_slack $worst_end $worst_slew $slew_pin] \t]
}
close $spans
close $report
report_check_types -max_slew -violators
exit $failed
