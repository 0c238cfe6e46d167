# ===========================================================================
# eco.tcl  repair on extracted parasitics, incremental route
# ===========================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 5_route route.odb]
source [file join $block_dir route.tcl]
source [file join $block_dir eco.tcl]
set ::clock_tree_built 1
load_timing
set_placement_padding -masters $tie_cell -left 1 -right 1

# Slew is counted and repaired against the stage's own limit in every mode.
dict for {mode path} $mode_sdc {
    set_mode $mode
    set_max_transition $eco_clock_slew_limit [current_design]
    set_max_transition -data_path $eco_slew_limit [all_clocks]
}
set_mode [lindex [dict keys $mode_sdc] 0]

set reports [file join $layout_dir 5_route]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

proc read_extraction {tag} {
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file $::rcx_rules($corner)
        write_spef [file join $::reports eco_$tag.$corner.spef]
    }
    set ::extraction_tag $tag
    read_last_extraction
}

proc read_last_extraction {} {
    foreach scene [get_scenes] {
        set corner [lindex [split [get_name $scene] _] end]
        read_spef -corner [get_name $scene] [file join $::reports eco_$::extraction_tag.$corner.spef]
    }
}

# Runs script with the case analysis of case_ports lifted in every mode. The
# timer gives constant nets no slew, but sign-off judges their limits (scan_en
# reached 0.58 ns against 0.5 on L23 with none counted here). The parasitics
# are read again each time, or the timer keeps the nets for constant.
proc with_cases_lifted {script} {
    set cases [mode_cases]
    dict for {mode values} $cases {
        if {$mode ne ""} {
            set_mode $mode
        }
        unset_case_analysis [get_ports [dict keys $values]]
    }
    read_last_extraction
    set result [uplevel 1 $script]
    dict for {mode values} $cases {
        if {$mode ne ""} {
            set_mode $mode
        }
        dict for {port value} $values {
            set_case_analysis $value [get_ports $port]
        }
    }
    if {[dict size $cases] > 1} {
        set_mode [lindex [dict keys $cases] 0]
    }
    read_last_extraction
    return $result
}

# Register clock pins whose clock arrives later (or earlier) than the mean
# of their clock by more than the stage's limit, at the first scene (the
# slow corner), with their arrival and that mean
proc late_register_clocks {} {
    lmap entry [register_clocks_off_mean late] {lindex $entry 0}
}

proc early_register_clocks {} {
    register_clocks_off_mean early
}

proc register_clocks_off_mean {side} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        set arrival [get_property $pin arrival_max_rise]
        if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
            continue
        }
        dict lappend arrivals [get_name [lindex $clocks 0]] [list $pin $arrival]
    }
    set found {}
    dict for {clock entries} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]
        foreach entry $entries {
            lassign $entry pin arrival
            if {($side eq "late" && $arrival > $mean + $::eco_clock_balance_limit)
                    || ($side eq "early" && $arrival < $mean - $::eco_clock_balance_limit)} {
                lappend found [list $pin $arrival $mean]
            }
        }
    }
    return $found
}

# Register clock pins over the stage's register clock slew limit
proc slow_register_clocks {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $::eco_register_clock_slew_limit} {
            lappend pins $pin
        }
    }
    return $pins
}

# Violations at the stage's trigger levels, as a dict; limits count on every
# net, the constant ones included
proc violations {} {
    set limits [with_cases_lifted {
        report_check_types -max_slew -max_capacitance -violators
        list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
    }]
    dict create \
        setup [worst_of max] \
        hold [worst_of min] \
        slew [lindex $limits 0] \
        capacitance [lindex $limits 1] \
        late_clock [llength [late_register_clocks]] \
        early_clock [llength [early_register_clocks]] \
        register_clock [llength [slow_register_clocks]]
}

proc report_violations {when found} {
    puts [format "eco %-6s setup %7.3f ns  hold %7.3f ns  slew %d  capacitance %d  register clocks late %d early %d slow %d" \
        $when [dict get $found setup] [dict get $found hold] [dict get $found slew] [dict get $found capacitance] \
        [dict get $found late_clock] [dict get $found early_clock] [dict get $found register_clock]]
}

proc needs_repair {found} {
    expr {[dict get $found setup] < $::eco_trigger_setup || [dict get $found hold] < $::eco_trigger_hold
          || [dict get $found slew] > 0 || [dict get $found capacitance] > 0 || [dict get $found late_clock] > 0
          || [dict get $found early_clock] > 0 || [dict get $found register_clock] > 0}
}

# Output pin of a cell, as an odb term
proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Slowest edge at the input pins that a cell's output drives
proc load_slew {inst} {
    set output [output_term $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        return 0.0
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [[$output getNet] getName]]] {
        if {[get_property $pin direction] eq "input"} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

read_extraction before
set before [violations]
report_violations before $before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Cells by name with master and place, and nets by their pins, to find
# what the repair touched
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set changed_cells 0
set rerouted_nets 0
set macro_repeaters 0
set clock_splits 0
set clock_delays 0
set tree_buffers [read_list [file join $tech_dir cts_buffers.txt]]
set found $before
for {set round 1} {$round <= $eco_rounds && [needs_repair $found]} {incr round} {
    set places_before [cell_places]
    set pins_before [net_pins]

    # Repairs on the extracted parasitics; nets that they add or change are
    # estimated from the placement until they are routed.
    global_route -start_incremental
    # The constant nets' buffers of global routing are held against setup
    # repair, which does not time them. Their hold is lifted for this repair
    # alone, since a detour of the detailed route can leave one short of its
    # load, and set again on them and on the cells that the repair adds.
    if {[dict get $found slew] > 0 || [dict get $found capacitance] > 0} {
        set held_cells {}
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch]} {
                lappend held_cells [$inst getName]
                $inst setDoNotTouch 0
            }
        }
        set held_nets {}
        foreach net [$block getNets] {
            if {[$net isDoNotTouch]} {
                lappend held_nets [$net getName]
                $net setDoNotTouch 0
            }
        }
        set names_before [instance_names]
        with_cases_lifted {
            repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
                {*}[router_options repair_design]
        }
        foreach name $held_cells {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                $inst setDoNotTouch 1
            }
        }
        foreach name $held_nets {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                $net setDoNotTouch 1
            }
        }
        puts "eco round $round: [llength $held_cells] held cells open to limit repair, [hold_new_cells $names_before] new cells held"
    }

    # Limit repair leaves clock nets alone, so a tree buffer or clock gate
    # whose loads see more than the clock slew limit takes the next size up.
    # So does one on the clock path of a late register whose loads see more
    # than the late path's slew: a detour of the detailed route, which the
    # tree's estimate did not foresee, slows the edge there and every stage
    # below it (run record R28).
    set late_path_cells [dict create]
    foreach pin [late_register_clocks] {
        set term [sta::sta_to_db_pin $pin]
        while {$term ne "" && $term ne "NULL" && [$term getNet] ne "NULL"} {
            set driver [[$term getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[dict exists $late_path_cells [$inst getName]]
                    || ![regexp {__(clkbuf|sdlclkp)_} [[$inst getMaster] getName]]} {
                break
            }
            dict set late_path_cells [$inst getName] 1
            set term [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        }
    }
    # Drivers of register clock pins over the register clock slew limit take
    # the next size up too.
    set register_drivers [dict create]
    foreach pin [slow_register_clocks] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            dict set register_drivers [[[$net getFirstOutput] getInst] getName] 1
        }
    }
    set upsized 0
    set late_upsized 0
    set upsized_names [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(.*__(?:clkbuf_(?=4|8)|sdlclkp_(?=1|2)))(1|2|4|8)$} [[$inst getMaster] getName] -> stem size]
                || [$inst isDoNotTouch]} {
            continue
        }
        set worst [load_slew $inst]
        if {$worst > $eco_clock_slew_limit || [dict exists $register_drivers [$inst getName]]} {
            replace_cell [$inst getName] ${stem}[expr {2 * $size}]
            dict set upsized_names [$inst getName] 1
            incr upsized
        } elseif {[dict exists $late_path_cells [$inst getName]] && $worst > $eco_clock_late_slew} {
            replace_cell [$inst getName] ${stem}[expr {2 * $size}]
            incr late_upsized
        }
    }
    puts "eco round $round: $upsized clock tree buffers and gates upsized, $late_upsized more on the paths of [dict size $late_path_cells] cells to late registers"

    # A leaf buffer that is already the largest tree buffer and leaves
    # register clock pins over their limit gets a copy from the same input,
    # which takes the half of its loads beyond the median along the longer
    # side of their box and stands at their centre.
    set split 0
    dict for {name flag} $register_drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $tree_buffers end]
                || [dict exists $upsized_names $name] || [string match macro_clock_* $name] || [$inst isDoNotTouch]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set net [[$inst findITerm X] getNet]
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                lassign [$term getAvgXY] located x y
                lappend loads [list $term $x $y]
            }
        }
        if {$input eq "NULL" || [llength $loads] < 2} {
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $loads]
        set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
        if {[lindex [$inst getLocation] [expr {$axis - 1}]] > [lindex $sorted [expr {[llength $sorted] / 2}] $axis]} {
            set far [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
        }
        set copy [odb::dbInst_create $block [$inst getMaster] clock_leaf_split_$clock_splits]
        set copy_net [odb::dbNet_create $block clock_leaf_split_${clock_splits}_x]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach load $far {
            lassign $load term x y
            $term disconnect
            $term connect $copy_net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $copy setPlacementStatus PLACED
        incr clock_splits
        incr split
    }
    puts "eco round $round: $split leaf buffers split"

    # A tree buffer whose register clock pins are all early gets delay
    # buffers ahead of its input, beside it, one for each step of their
    # delay by which its earliest pin is early, as the tree stage gives
    # early leaves. Moving only the early pins behind a buffer of their own
    # left their edges slow (layout run L56g).
    set early_pins [dict create]
    foreach entry [early_register_clocks] {
        lassign $entry pin arrival mean
        dict set early_pins [sta::sta_to_db_pin $pin] [expr {$mean - $arrival}]
    }
    set early_drivers [dict create]
    dict for {term early} $early_pins {
        if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [[[$term getNet] getFirstOutput] getInst]
        if {[regexp {__clkbuf_} [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
            dict set early_drivers [$driver getName] 1
        }
    }
    set delay_master [[ord::get_db] findMaster $eco_clock_delay_buffer]
    set delayed 0
    dict for {name flag} $early_drivers {
        set driver [$block findInst $name]
        set earliest ""
        set all_early 1
        foreach term [[[$driver findITerm X] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            if {![dict exists $early_pins $term]} {
                set all_early 0
                break
            }
            set early [dict get $early_pins $term]
            if {$earliest eq "" || $early > $earliest} {
                set earliest $early
            }
        }
        set input [$driver findITerm A]
        set feed [$input getNet]
        if {!$all_early || $earliest eq "" || $feed eq "NULL" || [$feed isDoNotTouch]} {
            continue
        }
        set steps [expr {max(1, int(round($earliest / $eco_clock_delay_step)))}]
        $input disconnect
        for {set step 0} {$step < $steps} {incr step} {
            set cell [odb::dbInst_create $block $delay_master eco_clock_delay_$clock_delays]
            set net [odb::dbNet_create $block eco_clock_delay_${clock_delays}_x]
            $net setSigType CLOCK
            [$cell findITerm A] connect $feed
            [$cell findITerm X] connect $net
            $cell setLocation {*}[$driver getLocation]
            $cell setPlacementStatus PLACED
            $cell setDoNotTouch 1
            set feed $net
            incr clock_delays
        }
        $input connect $feed
        incr delayed
        puts [format "eco round %d: %s %.3f ns early: %d delay buffers" $round $name $earliest $steps]
    }
    puts "eco round $round: $delayed tree buffers delayed"

    # A macro clock buffer is already the largest tree buffer, so a macro
    # clock pin over the clock slew limit gets a second buffer of its size
    # halfway between the buffer and the pin, outside every macro's halo. It
    # takes over the pin and the loads nearer the pin than the buffer. On
    # layout run L53b sample bank 2's clock wire ran about 600 um round the
    # macro's halo and read 0.54 ns at sign-off.
    foreach inst [$block getInsts] {
        if {![string match macro_clock_buffer_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set macro_term ""
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} {
                set macro_term $term
            }
        }
        if {$macro_term eq ""} {
            continue
        }
        set macro_pin_name "[[$macro_term getInst] getName]/[[$macro_term getMTerm] getName]"
        set slew 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            if {[string map {\\ {}} [get_full_name $pin]] eq [string map {\\ {}} $macro_pin_name]} {
                set slew [get_property $pin slew_max]
            }
        }
        if {$slew <= $eco_clock_slew_limit} {
            continue
        }
        lassign [$inst getLocation] driver_x driver_y
        lassign [$macro_term getAvgXY] located pin_x pin_y
        set x [expr {($driver_x + $pin_x) / 2}]
        set y [expr {($driver_y + $pin_y) / 2}]
        # 10 um of halo and 10 um beyond it
        set clearance [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
        foreach macro [$block getInsts] {
            if {![[$macro getMaster] isBlock]} {
                continue
            }
            set box [$macro getBBox]
            set x0 [expr {[$box xMin] - $clearance}]
            set y0 [expr {[$box yMin] - $clearance}]
            set x1 [expr {[$box xMax] + $clearance}]
            set y1 [expr {[$box yMax] + $clearance}]
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
                lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
            }
        }
        set repeater [odb::dbInst_create $block [$inst getMaster] macro_clock_repeater_$macro_repeaters]
        set far_net [odb::dbNet_create $block [$net getName]_far]
        $far_net setSigType CLOCK
        foreach term [$net getITerms] {
            if {$term eq [$inst findITerm X]} {
                continue
            }
            lassign [$term getAvgXY] located term_x term_y
            set to_pin [expr {abs($term_x - $pin_x) + abs($term_y - $pin_y)}]
            set to_driver [expr {abs($term_x - $driver_x) + abs($term_y - $driver_y)}]
            if {$to_pin < $to_driver} {
                $term disconnect
                $term connect $far_net
            }
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $far_net
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        $repeater setDoNotTouch 1
        puts [format "eco round %d: %s repeats %s (%.3f ns at %s) at (%.1f, %.1f) um" $round [$repeater getName] \
            [$net getName] $slew $macro_pin_name \
            [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        incr macro_repeaters
    }

    # Each repair only where its own check fails: on L20 hold repair with
    # 95 ps of slack left still added 64 buffers on nets that the repair
    # had estimated afresh.
    if {[dict get $found setup] < $eco_trigger_setup} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {[dict get $found hold] < $eco_trigger_hold} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    # Only new and resized cells are legalized; the rest stay where they
    # were routed.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Wires of every net whose pins changed or whose cells moved are taken
    # up, so that the incremental routes replace them.
    set touched [dict create]
    set cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $now} {
            incr cells
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set nets 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr nets
        }
    }
    puts "eco round $round: $cells cells added, resized or moved; $nets nets taken up"
    incr changed_cells $cells
    incr rerouted_nets $nets

    global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]
    detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1

    # Rerouted nets can break the antenna rules again.
    set diode_cell [read_list [file join $tech_dir diode_cell.txt]]
    for {set pass 1} {$pass <= $eco_antenna_rounds && [check_antennas] > 0} {incr pass} {
        repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
        check_placement -verbose
        global_connect
        detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1
    }

    read_extraction round$round
    set found [violations]
    report_violations "round $round" $found
}
if {$changed_cells == 0} {
    puts "eco: no violation at the trigger levels; the routed database is kept as it is"
}
puts "eco: changed cells $changed_cells, rerouted nets $rerouted_nets"
puts "antenna nets [check_antennas]"
report_scene_slacks

save_stage 5_route eco
