# ===========================================================================
# pins.tcl  ports on their interface's die edge
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 2_floorplan grid.odb]
source [file join $block_dir floorplan.tcl]

set planned 0
foreach {patterns edge begin end} $port_plan {
    set ports [get_ports $patterns]
    set planned [expr {$planned + [llength $ports]}]
    set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
}

# A port that no interface names would be placed anywhere.
set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$planned != $signals} {
    error "$signals signal ports, $planned of them in the port plan"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 2_floorplan pins
