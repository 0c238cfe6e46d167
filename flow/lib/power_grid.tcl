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

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_floorplan grid
