# ===========================================================================
# place.tcl  timing-driven global and detailed placement
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 2_floorplan pins.odb]
source [file join $block_dir floorplan.tcl]
load_timing

# Every tie load gets its own tie cell, so no tie net crosses the die.
repair_tie_fanout

# Some cells beside a tie cell break npc.2 in the kit's rules.
set_placement_padding -masters $tie_cell -left 1 -right 1

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Ties and repair buffers join the supply nets too
global_connect

set reports [file join $layout_dir 3_place]
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > [file join $reports setup_paths.rpt]
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 3_place place
