source [file join [file dirname [info script]] yildun_func.sdc]

# scan_en is left free in layout, so that shift paths get hold repair and the enable gets its buffer tree
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 2.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
