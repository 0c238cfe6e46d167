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

set_thread_count 4

source [file join $block_dir setup.tcl]

# Kit views and the run-time copies of the macro views
source [file join $tech_dir kit.tcl]
set tech_lef $tech(tech_lef)
set cell_lef $tech(cell_lef)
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
set rc_tcl       [file join $tech_dir set_rc.tcl]
set tap_distance 14.0
set rail_width   0.48

# Layers
set signal_layers met1-met4
set pin_layer_horizontal met3
set pin_layer_vertical   met2

# Global-route tiles are 15 met2 pitches tall. Columns of SRAMs routed with
# their top edges 0.8 um above a tile line, and overflowed at 2.5 and 3.6.
set route_tile        6.9
set macro_tile_offset 0.8

read_liberty $slow_lib
foreach path $macro_libs {
    read_liberty $path
}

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
    read_sdc $::sdc_file
    source $::rc_tcl
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers
}
