source [file join [file dirname [info script]] .. .. constraints yildun_func.sdc]

# a clock-path slew limit that no tree in this kit can meet
set_max_transition -clock_path 0.05 [all_clocks]
