# ===========================================================================
# check_setup.tcl  kit views and design loading for the checks
# ===========================================================================

# The flow's settings read the slow library alone; a check that times another
# corner reads that corner's library and no other.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set tech_dir    [setting TECH_DIR [file join $project_dir build tech]]
set block_name  [setting BLOCK lugo_rake]

foreach path [list [file join $tech_dir kit.tcl] [file join $tech_dir set_rc.tcl] [file join $tech_dir set_rc_placement.tcl]] {
    if {![file exists $path]} {
        error "missing $path: run make tech"
    }
}
source [file join $tech_dir kit.tcl]
source [file join $project_dir flow $block_name setup.tcl]
set rc_tcl [file join $tech_dir set_rc.tcl]
set placement_rc_tcl [file join $tech_dir set_rc_placement.tcl]

set router_hook [file join $project_dir tools layout_options.tcl]
if {[file exists $router_hook]} {
    source $router_hook
} else {
    proc gate_inputs_one_by_one {} {
        error "check_setup.tcl: gate inputs cannot be timed one by one without the tool set-up"
    }
}

# Estimates as the flow makes them: on placed nets as placement and the
# clock tree do, else on the global routes
proc load_wire_values {{estimate global_route}} {
    source [expr {$estimate eq "placement" ? $::placement_rc_tcl : $::rc_tcl}]
}

set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs [file join $tech_dir $master.lef]
    lappend macro_libs [file join $tech_dir $master.lib]
}

# Liberty of one corner, with the macros' typical views
proc read_corner {corner} {
    switch -- $corner {
        slow    { set path $::tech(lib_slow) }
        fast    { set path $::tech(lib_fast) }
        typical { set path $::tech(lib_typical) }
        default { error "unknown corner $corner" }
    }
    foreach lib [concat [list $path] $::macro_libs] {
        if {![file exists $lib]} {
            error "missing Liberty $lib"
        }
        read_liberty $lib
    }
}

# Extraction rules of one corner
proc corner_rules {corner} {
    switch -- $corner {
        slow    { return $::tech(rcx_max) }
        fast    { return $::tech(rcx_min) }
        typical { return $::tech(rcx_nom) }
    }
    error "unknown corner $corner"
}

proc read_layout {def_path} {
    if {$def_path eq "" || ![file exists $def_path]} {
        error "no database: [expr {$def_path eq "" ? "no DEF given" : "$def_path is missing"}]"
    }
    foreach lef [concat [list $::tech(tech_lef) $::tech(cell_lef)] $::macro_lefs] {
        if {![file exists $lef]} {
            error "missing LEF $lef"
        }
        read_lef $lef
    }
    read_def $def_path
}

# A database with any signal wire counts as routed.
proc is_routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# The timer and the database both keep escaped names.
proc plain_name {name} {
    string map {\\ {}} $name
}

# Extraction with the kit's rules of one corner. The timer sees it only once
# the SPEF is read back.
proc extract_for_timing {corner spef_path} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [corner_rules $corner]
    file mkdir [file dirname $spef_path]
    write_spef $spef_path
    read_spef $spef_path
}
