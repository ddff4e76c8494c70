source [file join [file dirname [info script]] common.tcl]
open_stage 4_scan_swap

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed by the supply pads, top straps and Metal1 rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths [dict get $core_ring width] \
    -spacings [dict get $core_ring spacing] -core_offsets [dict get $core_ring offset] -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $top_straps width] \
    -pitch [dict get $top_straps pitch] -offset [dict get $top_straps offset] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $top_straps width] \
    -pitch [dict get $top_straps pitch] -offset [dict get $top_straps offset] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# each SRAM: a Metal5 band over the interface zone at the pin edge for VDD! and VSS!,
# and straps over the array for VDDARRAY! and VSS!
set band_width [dict get $sram_band width]
set band_spacing [dict get $sram_band spacing]
set band_offset [dict get $sram_band offset]
set strap_width [dict get $sram_straps width]
set strap_spacing [dict get $sram_straps spacing]
set strap_pitch [dict get $sram_straps pitch]
set strap_start [dict get $sram_straps start]
set index 0
foreach {path place orientation} $macro_places {
    set inst [find_instance $path RM_IHPSG13_*]
    set height [microns [[$inst getMaster] getHeight]]
    set pair [expr {2 * $band_width + $band_spacing}]
    set count [expr {int(($height - $strap_start - $band_offset - 2 * $strap_width - $strap_spacing) / $strap_pitch) + 1}]
    if {$orientation eq "R0"} {
        set band_at $band_offset
        set straps_at $strap_start
    } else {
        set band_at [expr {$height - $band_offset - $pair}]
        set straps_at $band_offset
    }
    set grid sram_[incr index]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName]
    add_pdn_stripe -grid $grid -layer Metal5 -width $band_width -spacing $band_spacing \
        -pitch [expr {2 * $pair}] -offset $band_at -number_of_straps 1
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $straps_at -number_of_straps $count
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# every supply pin is on its net, and each supply net is one piece
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net [dict keys $supply_pins] {
    check_power_grid -net $net -error_file $flow_dir/power_grid.$net.rpt
}

save_stage 5_power_grid
