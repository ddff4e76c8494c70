# laypnr: each stage ends on the checks that fit it, and under --no-guess a constraint that names nothing stops it.
# The supply check is the flow's own check_power_grid, since laypnr's counts the pad ring, joined by abutment, as open.
set stage $::env(FLOW_STAGE)
if {$stage eq "detail_place"} {
    check_run placement
} else {
    check_run {}
}
# laypnr's hold repair keeps slack in hand at ends that already meet the margin unless told not to
set hold_repair_options -hold_missed_only
source flow/$stage.tcl
