# ===========================================================================
# global_route.tcl  global route, repair and antenna diodes
# ===========================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 4_cts cts.odb]
source [file join $block_dir floorplan.tcl]
source [file join $block_dir route.tcl]
set ::clock_tree_built 1
load_timing
set_placement_padding -masters $tie_cell -left 1 -right 1

set reports [file join $layout_dir 5_route]
file mkdir $reports

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -allow_congestion -verbose \
    -congestion_report_file [file join $reports congestion.rpt]

estimate_parasitics -global_routing
report_scene_slacks

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------

set setup_margin $tech(margin,global_route)
set hold_margin  $tech(hold_margin)

# Slew and load keep a third in hand here: nets that met 80% of the limit
# on the global routes reached 106% once extracted.
set slew_margin 30
set cap_margin  30

repair_design_all_nets -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# A full route after the repairs: the incremental one left a few gcell edges
# over capacity that a complete rip-up clears.
global_route -allow_congestion -verbose -congestion_iterations 100 \
    -congestion_report_file [file join $reports congestion.rpt]

# ---------------------------------------------------------------------------
# Antenna diodes
# ---------------------------------------------------------------------------

set diode_cell [read_list [file join $tech_dir diode_cell.txt]]
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > [file join $reports global_setup_paths.rpt]
report_hold_paths [file join $reports global_hold_paths.rpt]
report_tns -digits 3
report_scene_slacks
puts [format "worst slack with the global route margin %.3f" [expr {[worst_of max] - $setup_margin}]]
report_design_area
puts "antenna nets [check_antennas]"

save_stage 5_route global
write_guides [stage_path 5_route global.guide]
