# ===========================================================================
# place.tcl  timing-driven global and detailed placement
# ===========================================================================

set wire_estimate placement
source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 2_floorplan pins.odb]
source [file join $block_dir floorplan.tcl]
load_timing

# Scan flops
if {$scan_insertion} {
    source [file join $flow_dir lib scan_swap.tcl]
}

# Every tie load gets its own tie cell, so no tie net crosses the die.
repair_tie_fanout

# A buffer at every switching port, held, since setup and hold repair took
# out some of them. Held, it keeps its size, so it is the kit's port buffer
# and not the smallest, which left the output wires too slow.
set port_buffer [read_list [file join $tech_dir port_buffer.txt]]
set before [instance_names]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "port buffers held: [hold_new_cells $before]"

# Some cells beside a tie cell break npc.2 in the kit's rules.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Routability-driven: the pair strips filled up to about 90% in places, and
# global routing overflowed across them.
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains, stitched by location
if {$scan_insertion} {
    source [file join $flow_dir lib scan_stitch.tcl]

    # The scan enable tree has held nets, but setup repair sized its buffers
    # down to clkbuf_1 on the untimed tree (4 ns of slew): its cells are held
    # too.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_enable_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# A port whose only cell is a buffer from synthesis got no port buffer.
# That buffer takes the port buffer's size and is held too: left free, setup
# repair moved its loads onto the port net (run record R28).
set adopted 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[$inst isDoNotTouch] || ![regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $port_buffer]
    $inst setDoNotTouch 1
    incr adopted
}
puts "port buffers from synthesis held: $adopted"

# A port's net is held too where it joins only its held buffer: hold repair
# put its delay cells on the port net beside the buffer, and the port then
# met two cells. Ports without such a buffer (clocks, scan chain ends) stay
# free for repair.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    if {[[[lindex [$net getITerms] 0] getInst] isDoNotTouch]} {
        $net setDoNotTouch 1
    }
}

# Slew and load keep a fifth in hand for the detours of routing: a
# die-wide net met its limit on the placement and missed it routed.
estimate_parasitics -placement
repair_design_all_nets -placement

# Setup repair keeps the stage's margin in hand for the tree and the routes.
set setup_margin $tech(margin,placement)
repair_timing -setup -setup_margin $setup_margin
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
puts [format "worst slack with the placement margin %.3f" [expr {[worst_of max] - $setup_margin}]]
report_design_area

save_stage 3_place place
