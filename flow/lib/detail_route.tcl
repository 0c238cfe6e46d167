# ===========================================================================
# detail_route.tcl  detailed route on the global routes
# ===========================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 5_route global.odb]
source [file join $block_dir route.tcl]
set ::clock_tree_built 1
load_timing

# Guides of the global route, unless the database still holds them
set guided 0
foreach net [lrange [[ord::get_db_block] getNets] 0 999] {
    if {[llength [$net getGuides]]} {
        set guided 1
        break
    }
}
if {!$guided} {
    read_guides [stage_path 5_route global.guide]
}

set reports [file join $layout_dir 5_route]
detailed_route -output_drc [file join $reports route_drc.rpt] -verbose 1

save_stage 5_route route
