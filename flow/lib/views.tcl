# ===========================================================================
# views.tcl  hand-off views of one corner
# ===========================================================================

# One corner a session: with both loaded, the fast model took the slow
# clock-to-output and would hide hold misses at the top.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set timing_corners [list $view_corner]
source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path final $design_name.odb]
set views_dir [file join $layout_dir views]
file mkdir $views_dir

# The model's arcs must not hold the port driver of the block's own SDC, so
# set_driving_cell does nothing while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
load_timing
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set spef [file join $views_dir $design_name.$view_corner.spef]
extract_parasitics -ext_model_file $rcx_rules($view_corner)
write_spef $spef
read_spef $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design_name}_$view_corner \
    [file join $views_dir $design_name.$view_corner.lib]

# Corner-free views, once
if {$view_corner eq "slow"} {
    write_abstract_lef [file join $views_dir $design_name.lef]
    write_verilog [file join $views_dir $design_name.v]
    write_sdc [file join $views_dir $design_name.sdc]
}
