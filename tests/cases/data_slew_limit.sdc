source [file join [file dirname [info script]] .. .. constraints yildun_func.sdc]

# a data slew limit that most of the logic cannot meet
set_max_transition 0.2 [current_design]
