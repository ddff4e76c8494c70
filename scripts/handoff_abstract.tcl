source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(HANDOFF_DEF)
set output $::env(HANDOFF_LEF)

foreach file $lef_files {
    read_lef $file
}
read_def $layout

# every layer in use is blocked over the die, so that a user sees the bond-pad pins and nothing to route over
write_abstract_lef -bloat_occupied_layers $output
