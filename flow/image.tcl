source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
foreach file $lef_files {
    read_lef $file
}
read_def $::env(IMAGE_DEF)
save_image -resolution 2.0 $::env(IMAGE_STEM).png

# the router's view of crowding, from a global route of its own with the flow's reserves
if {[info exists ::env(IMAGE_CONGESTION)]} {
    set_thread_count $threads
    routing_layers
    global_route -allow_congestion -congestion_iterations 5
    save_image -resolution 2.0 -display_option {{Heat Maps/Routing Congestion} true} $::env(IMAGE_STEM).congestion.png
}
