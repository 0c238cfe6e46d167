# ===========================================================================
# endpoint_slacks.tcl  setup slack of every endpoint of one database
# ===========================================================================

# CHECK_STAGE names the parasitics: placement and cts estimate from the
# placement, global_route from the global routes (CHECK_DB, the router's own
# database), signoff extracts the routed layout (CHECK_DEF) afresh with the
# kit's max rules, and no_wires times the routed layout (CHECK_DEF) with no
# parasitics, so that every wire, clock wires too, is free of resistance and
# capacitance. The slow corner, func mode, one line per endpoint.

source [file join [file dirname [info script]] check_setup.tcl]

set stage [setting CHECK_STAGE ""]
set out_path [setting CHECK_OUT ""]
if {$stage ni {placement cts global_route signoff no_wires}} {
    error "unknown stage '$stage': set CHECK_STAGE to placement, cts, global_route, signoff or no_wires"
}
if {$out_path eq ""} {
    error "no output: set CHECK_OUT"
}

read_corner slow
if {$stage in {signoff no_wires}} {
    read_layout [setting CHECK_DEF ""]
} else {
    set database [setting CHECK_DB ""]
    if {$database eq "" || ![file exists $database]} {
        error "no database for $stage: set CHECK_DB"
    }
    read_db $database
}

# The port budgets follow the tree once it is built.
set tree_built [expr {$stage ne "placement"}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc [setting CHECK_SDC $sdc_file]
load_wire_values [expr {$stage in {placement cts} ? "placement" : "global_route"}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

switch -- $stage {
    placement - cts {
        estimate_parasitics -placement
    }
    global_route {
        if {![grt::have_routes]} {
            error "$database holds no global routes"
        }
        estimate_parasitics -global_routing
    }
    signoff {
        extract_for_timing slow [file rootname $out_path].spef
    }
    no_wires {
    }
}

# The reference times each input of a gate on its own, as sign-off's timer
# does, where the stages keep the router's default.
if {$stage in {signoff no_wires}} {
    gate_inputs_one_by_one
}

set channel [open $out_path w]
set source_path [expr {$stage in {signoff no_wires} ? "def" : "db"}]
puts $channel "# $stage [file tail [setting CHECK_[string toupper $source_path] {}]]"
set count 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
        continue
    }
    puts $channel "[get_full_name $pin] [format %.4f $slack]"
    incr count
}
close $channel
puts "endpoint_slacks: $count endpoints of $stage written to $out_path"
if {$count == 0} {
    error "no constrained endpoint"
}
