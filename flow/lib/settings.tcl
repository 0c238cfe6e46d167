# ===========================================================================
# settings.tcl  kit views and paths shared by every stage
# ===========================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Word lists of the technology set-up, one cell or pattern a line
proc read_list {path} {
    set words {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line ne ""} {
            lappend words {*}$line
        }
    }
    close $channel
    return $words
}

set flow_dir   [file normalize [file join [file dirname [info script]] ..]]
set block_name [setting BLOCK lugo_rake]
set block_dir  [file join $flow_dir $block_name]
set layout_dir [setting LAYOUT_DIR build/layout]
set tech_dir   [setting TECH_DIR build/tech]

set_thread_count 8

# Options that the router takes beyond OpenROAD's commands come from the
# tool set-up; without it each step runs with OpenROAD's options alone.
set router_hook [file normalize [file join $flow_dir .. tools layout_options.tcl]]
if {[file exists $router_hook]} {
    source $router_hook
} else {
    puts "settings.tcl: no $router_hook, so no skew bound for the tree and no buffers on case-analysis ports"
    proc router_options {step} {
        return {}
    }
    proc route_on_layers {nets low high} {
        puts "settings.tcl: no layer range for [llength $nets] nets without the tool set-up"
    }
    proc gate_inputs_one_by_one {} {
        puts "settings.tcl: gate inputs timed as the router's default without the tool set-up"
    }
}

source [file join $block_dir setup.tcl]

# Kit views and the run-time copies of the macro views
source [file join $tech_dir kit.tcl]
set tech_lef $tech(tech_lef)
set cell_lef $tech(cell_lef_run)
set slow_lib $tech(lib_slow)

set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs [file join $tech_dir $master.lef]
    lappend macro_libs [file join $tech_dir $master.lib]
}
foreach path [concat $macro_lefs $macro_libs] {
    if {![file exists $path]} {
        error "missing macro view $path"
    }
}

set tap_cell     [read_list [file join $tech_dir tap_cell.txt]]
set tie_cell     [read_list [file join $tech_dir tie_cell.txt]]
set dont_use     [read_list [file join $tech_dir dont_use.txt]]
set tracks_tcl   [file join $tech_dir make_tracks.tcl]
# Wire values: placement and the clock tree, which estimate on placed nets
# alone, set wire_estimate to placement before they source this file.
if {![info exists wire_estimate]} {
    set wire_estimate global_route
}
set placement_rc_tcl [file join $tech_dir set_rc_placement.tcl]
set rc_tcl [expr {$wire_estimate eq "placement" ? $placement_rc_tcl : [file join $tech_dir set_rc.tcl]}]
set tap_distance 14.0
set rail_width   0.48

# Share of slew and load limits, in percent, that repairs keep in hand
set slew_margin 20
set cap_margin  20

# Layers
set signal_layers met1-met4
set pin_layer_horizontal met3
set pin_layer_vertical   met2

# Global-route tiles are 15 met2 pitches tall. Columns of SRAMs routed with
# their top edges 0.8 um above a tile line, and overflowed at 2.5 and 3.6.
set route_tile        6.9
set macro_tile_offset 0.8

# Timing corners and modes. A stage that repairs hold sets timing_corners
# to {slow fast} before it sources this file, and is then timed in every
# mode of mode_sdc at both corners, one scene each; the others time the func
# mode at the slow corner. The SRAMs have a typical view only, which every
# corner takes.
source [file join $tech_dir margins.tcl]
set fast_lib $tech(lib_fast)
if {![info exists timing_corners]} {
    set timing_corners {slow}
}
foreach corner $timing_corners {
    read_liberty [set ${corner}_lib]
}
foreach path $macro_libs {
    read_liberty $path
}

# Extraction rules of each corner
set rcx_rules(slow) $tech(rcx_max)
set rcx_rules(fast) $tech(rcx_min)

# Stage databases
proc stage_path {stage name} {
    file join $::layout_dir $stage $name
}

proc save_stage {stage name} {
    file mkdir [file join $::layout_dir $stage]
    write_db  [stage_path $stage $name.odb]
    write_def [stage_path $stage $name.def]
}

# Constraints and wire values of a timed stage
proc load_timing {} {
    if {[llength $::timing_corners] == 1} {
        read_sdc $::sdc_file
    } else {
        dict for {mode path} $::mode_sdc {
            set_mode $mode
        }
        dict for {mode path} $::mode_sdc {
            foreach corner $::timing_corners {
                define_scene ${mode}_$corner -mode $mode \
                    -liberty [concat [list [set ::${corner}_lib]] $::macro_libs]
            }
        }
        read_mode_constraints
    }
    source $::rc_tcl
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers
}

# Each mode's SDC; behind a built tree its clocks are propagated, and its
# port delays count from the tree's mean arrival.
proc read_mode_constraints {} {
    dict for {mode path} $::mode_sdc {
        read_sdc -mode $mode $path
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex [dict keys $::mode_sdc] 0]
}

# repair_design on every net, the constant ones of case analysis too: the
# timer gives them no slew, so repair would leave them, but sign-off judges
# them (scan_en reached the clock gates' SCE pins at 0.98 to 4.8 ns). The
# cells that the second pass adds are held, since setup repair takes out
# buffers on nets that it does not time. estimate is -placement or
# -global_routing.
proc repair_design_all_nets {estimate} {
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin \
        {*}[router_options repair_design]
    set before [instance_names]

    set cases [mode_cases]
    dict for {mode values} $cases {
        if {$mode ne ""} {
            set_mode $mode
        }
        unset_case_analysis [get_ports [dict keys $values]]
    }

    # Without new estimates the repair still takes the nets for constant.
    estimate_parasitics $estimate
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin \
        {*}[router_options repair_design]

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
    estimate_parasitics $estimate
    puts "repair_design_all_nets: [hold_new_cells $before] cells on constant nets held"
}

# Case analysis of the ports in case_ports, as each mode's SDC sets it:
# {mode {port value ...} ...}, with the mode "" in a session of one mode.
proc mode_cases {} {
    set files [expr {[llength $::timing_corners] > 1 ? $::mode_sdc : [list "" $::sdc_file]}]
    set cases {}
    dict for {mode path} $files {
        set channel [open $path]
        set text [read $channel]
        close $channel
        foreach port $::case_ports {
            if {![regexp "set_case_analysis\\s+(\\d)\\s+\\\[get_ports\\s+$port\\\]" $text -> value]} {
                error "$path sets no case analysis on $port"
            }
            dict set cases $mode $port $value
        }
    }
    return $cases
}

# Names of all instances, as a dict
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Holds every instance not named in before against resizing and removal;
# returns their count.
proc hold_new_cells {before} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    return $held
}

# Worst slack over every scene, setup (max) or hold (min)
proc worst_of {side} {
    set worst 1e30
    foreach scene [get_scenes] {
        set worst [expr {min($worst, [worst_slack -$side -scene [get_name $scene]])}]
    }
    return $worst
}

# Worst setup and hold slack of every scene
proc report_scene_slacks {} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts [format "scene %-12s setup %8.3f  hold %8.3f" $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}

# Hold paths of every scene into one report
proc report_hold_paths {path} {
    set channel [open $path w]
    foreach scene [get_scenes] {
        with_output_to_variable text [list report_checks -path_delay min -scene [get_name $scene] \
            -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3]
        puts $channel $text
    }
    close $channel
}
