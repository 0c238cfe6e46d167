# ===========================================================================
# power_grid.tcl  rails, straps and macro supply vias
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 2_floorplan floorplan.odb]
source [file join $block_dir floorplan.tcl]

# Supply connections
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern "^${macro_power}\$" -power
add_global_connection -net VSS -pin_pattern "^${macro_ground}\$" -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: met4 straps stop at the macro halos, met5 straps cross the die
# and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros: their met4 supply pins take vias from the met5 straps
define_pdn_grid -name macros -macro -cells $macro_masters \
    -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# The modem top joins the block at the west and east ends of the met5
# straps, met5 being the kit's top metal. Each strap's pin is cut down to
# those two ends, so that the block's supply feed, and sign-off's IR drop,
# include the straps' own resistance.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set depth [expr {round($supply_pin_depth * $dbu)}]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set spans [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ne "met5"} {
                error "$net pin on [$layer getName], not on met5"
            }
            set key [list [$box yMin] [$box yMax]]
            lassign [expr {[dict exists $spans $key] ? [dict get $spans $key] : [list [$box xMax] [$box xMin]]}] x0 x1
            dict set spans $key [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
        }
        odb::dbBPin_destroy $bpin
    }
    set straps {}
    dict for {key span} $spans {
        lassign $span x0 x1
        if {$x0 > [$die xMin] || $x1 < [$die xMax]} {
            error "$net pin at y $key is not a whole met5 strap"
        }
        lappend straps [list $layer {*}$key]
    }
    foreach strap $straps {
        lassign $strap layer y0 y1
        foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $depth}] [expr {[$die xMax] - $depth}] [$die xMax]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
            $bpin setPlacementStatus FIRM
        }
    }
    puts "$net: [llength $straps] met5 straps, pins at both ends"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_floorplan grid
