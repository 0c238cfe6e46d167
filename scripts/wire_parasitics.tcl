# ===========================================================================
# wire_parasitics.tcl  estimate and routed lengths of a final layout
# ===========================================================================

# Writes into CHECK_OUT: estimated.spef (the flow's estimate on the global
# routes that CHECK_DB keeps), placement.spef (its estimate on the placed
# nets, as placement and the clock tree make it), steiner.spef and
# steiner_double.spef (estimates on the placed nets at one and two units
# per um of tree), routes.txt (detailed-routed length per layer
# and vias per cut layer of every net), global_lengths.txt (the same lengths
# on the global routes), pin_caps.txt (input pin capacitance by cell) and
# layer_rc.txt (the RC that the estimate took, beside the kit's). The
# extracted side is the SPEF that the flow wrote for the same database.

source [file join [file dirname [info script]] check_setup.tcl]

set database [setting CHECK_DB ""]
set out_dir [setting CHECK_OUT build/checks/wire_correlation]
if {$database eq "" || ![file exists $database]} {
    error "no routed database: set CHECK_DB to the final stage's .odb"
}
set kit_rc_file [file join $tech_dir rc_kit.txt]
if {![file exists $kit_rc_file]} {
    error "missing $kit_rc_file: run make tech"
}
file mkdir $out_dir

read_corner slow
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "$database holds no global routes to estimate from"
}
if {![is_routed $block]} {
    error "$database holds no detailed routes"
}

# Estimate, as the stages through global route make it
load_wire_values
estimate_parasitics -global_routing -spef_file [file join $out_dir estimated.spef]
report_wire_length -net [get_nets *] -global_route -verbose -file [file join $out_dir global_lengths.txt]

# Estimates on the placed nets. At 1e-3 pF and kilohm per um of tree a
# net's capacitance in fF is its Steiner length in um, except on the clock
# trunks, which the estimate prices by the per-layer values; these keep
# their total when the unit doubles.
load_wire_values placement
estimate_parasitics -placement -spef_file [file join $out_dir placement.spef]
load_wire_values
foreach {name unit} {steiner 1e-3 steiner_double 2e-3} {
    set_wire_rc -signal -capacitance $unit -resistance $unit
    set_wire_rc -clock -capacitance $unit -resistance $unit
    estimate_parasitics -placement -spef_file [file join $out_dir $name.spef]
}
load_wire_values

# ---------------------------------------------------------------------------
# Routed lengths and vias
# ---------------------------------------------------------------------------

# A wire counts from via centre to via centre, its end extensions left out.
# A via of several cuts counts as the share of one that its resistance is.
set routing_layers {li1 met1 met2 met3 met4 met5}
set cut_layers {mcon via via2 via3 via4}
set dbu [$block getDbUnitsPerMicron]

set channel [open [file join $out_dir routes.txt] w]
puts $channel "net type $routing_layers $cut_layers"
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set type [$net getSigType]
    set wire [$net getWire]
    if {$type ni {SIGNAL CLOCK} || $wire eq "NULL"} {
        continue
    }
    foreach layer $routing_layers {
        set length($layer) 0
    }
    foreach cut $cut_layers {
        set vias($cut) 0.0
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_name [$via getName]
            if {![info exists via_cuts($via_name)]} {
                set cut_names {}
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                        lappend cut_names [$layer getName]
                    }
                }
                if {![llength $cut_names] || [lindex $cut_names 0] ni $cut_layers} {
                    error "via $via_name of net [$net getName] has no cut on a known layer"
                }
                set via_cuts($via_name) [list [lindex $cut_names 0] [llength $cut_names]]
            }
            lassign $via_cuts($via_name) cut count
            set vias($cut) [expr {$vias($cut) + 1.0 / $count}]
        } elseif {![$iterator isPatch]} {
            set layer [[$shape getTechLayer] getName]
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            incr length($layer) [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
    set fields [list [$net getName] $type]
    foreach layer $routing_layers {
        lappend fields [format %.3f [expr {double($length($layer)) / $dbu}]]
    }
    foreach cut $cut_layers {
        lappend fields [format %.3f $vias($cut)]
    }
    puts $channel [join $fields " "]
}
close $channel

# ---------------------------------------------------------------------------
# Pin and wire values
# ---------------------------------------------------------------------------

# Input pin capacitance, which neither file holds
set channel [open [file join $out_dir pin_caps.txt] w]
foreach cell [get_lib_cells */*] {
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input"} {
            puts $channel "[get_name $cell] [get_name $pin] [get_property $pin capacitance]"
        }
    }
}
close $channel

# The technology set-up's values, as the estimate took them, and the kit's
set kit_rc [dict create]
set source_channel [open $kit_rc_file]
foreach line [split [read $source_channel] "\n"] {
    if {[regexp {^(layer|via)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> kind name capacitance resistance]} {
        dict set kit_rc $name [list $capacitance $resistance]
    }
}
close $source_channel

set channel [open [file join $out_dir layer_rc.txt] w]
set source_channel [open $rc_tcl]
foreach line [split [read $source_channel] "\n"] {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name capacitance resistance]} {
        set kind layer
    } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name resistance]} {
        set kind via
        set capacitance 0
    } else {
        continue
    }
    if {![dict exists $kit_rc $name]} {
        error "$kit_rc_file has no value for $name"
    }
    puts $channel "$kind $name $capacitance $resistance [dict get $kit_rc $name]"
}
close $source_channel
close $channel
puts "wire_parasitics: written to $out_dir"
