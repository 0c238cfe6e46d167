# ===========================================================================
# final.tcl  fill, checks, final database, netlist and constraints
# ===========================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 5_route eco.odb]
source [file join $block_dir route.tcl]
set ::clock_tree_built 1
load_timing

set final_dir [file join $layout_dir final]
file mkdir $final_dir

# ---------------------------------------------------------------------------
# Fill cells and metal fill
# ---------------------------------------------------------------------------

# Plain fill cells only: decap cells placed after routing can break spacing
# to the wires.
filler_placement [read_list [file join $tech_dir fill_cells.txt]]
global_connect
check_placement -verbose

# Fill rules in the format that density_fill reads
set rules "\{\n  \"layers\": \{\n"
set entries {}
foreach {layer gds direction sizes fill_space other_space} $fill_layers {
    set size_list [join $sizes ", "]
    lappend entries [format {    "%s": {"layer": %d, "name": "%s", "dir": "%s", "datatype": 28, "space_to_outline": %s, "non-opc": {"datatype": 28, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $layer $gds $layer $direction $fill_edge_space $size_list $size_list $fill_space $other_space]
}
append rules [join $entries ",\n"] "\n  \},\n  \"outline\": \{\"layer\": 235, \"datatype\": 4\}\n\}\n"
set fill_rules [file join $final_dir fill_rules.json]
set channel [open $fill_rules w]
puts -nonewline $channel $rules
close $channel
density_fill -rules $fill_rules

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file [file join $final_dir antenna.rpt]]
puts "antenna nets $antenna_nets"
drt::check_drc -output_file [file join $final_dir drc.rpt]

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final $design_name
write_verilog [file join $final_dir $design_name.v]
write_sdc [file join $final_dir $design_name.sdc]

# ---------------------------------------------------------------------------
# Extracted timing at both corners
# ---------------------------------------------------------------------------

foreach corner $timing_corners {
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef [file join $final_dir $design_name.$corner.spef]
}
foreach scene [get_scenes] {
    set corner [lindex [split [get_name $scene] _] end]
    read_spef -corner [get_name $scene] [file join $final_dir $design_name.$corner.spef]
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > [file join $final_dir setup_paths.rpt]
report_hold_paths [file join $final_dir hold_paths.rpt]
report_clock_skew -digits 3
report_tns -digits 3
report_scene_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Nets held constant by the modes, which the report above leaves out
puts "limits with the case analysis of $case_ports lifted"
dict for {mode path} $mode_sdc {
    set_mode $mode
    unset_case_analysis [get_ports $case_ports]
}

# The parasitics are read again, or the timer keeps the nets for constant.
foreach scene [get_scenes] {
    set corner [lindex [split [get_name $scene] _] end]
    read_spef -corner [get_name $scene] [file join $final_dir $design_name.$corner.spef]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
