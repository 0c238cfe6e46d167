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

# A block with a released pin order keeps it: each pin stands at the same
# share of its interface span as in that release.
set order_file [file join $block_dir pin_places.tcl]
if {[file exists $order_file]} {
    source $order_file
    foreach {patterns edge begin end} $port_plan {
        set span($edge) [list $begin $end]
    }
    set placed_in_order 0
    foreach {name edge layer share} $pin_places {
        lassign $span($edge) begin end
        set along [expr {$begin + $share * ($end - $begin)}]
        switch -- $edge {
            top    { set location [list $along $die_h] }
            bottom { set location [list $along 0.0] }
            left   { set location [list 0.0 $along] }
            right  { set location [list $die_w $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr placed_in_order
    }
    if {$placed_in_order != $signals} {
        error "$signals signal ports, $placed_in_order of them in $order_file"
    }
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

save_stage 2_floorplan pins
