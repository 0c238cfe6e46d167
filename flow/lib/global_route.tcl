# ===========================================================================
# global_route.tcl  global route, repair and antenna diodes
# ===========================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 4_cts cts.odb]
source [file join $block_dir floorplan.tcl]
source [file join $block_dir route.tcl]
set ::clock_tree_built 1
load_timing
set_placement_padding -masters $tie_cell -left 1 -right 1

set reports [file join $layout_dir 5_route]
file mkdir $reports

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Long nets on late paths are kept to the upper layers, to which detailed
# routing would move them anyway. Without it the global routes put them on
# met1 and met2, whose resistance is seven times larger, and every stage up
# to global route timed them as slower than they are routed. The slack is
# read on the placement's estimate, before any net has a global route.
source $placement_rc_tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set upper_nets {}
set clock_upper_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] < 2} {
        continue
    }
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$driver eq "" || $span < $upper_min_length} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_upper_nets [$net getName]
        continue
    }
    set slack [get_property [get_pins $driver] slack_max]
    if {[string is double -strict $slack] && $slack < $upper_slack} {
        lappend upper_nets [$net getName]
    }
}
puts "upper layers: [llength $upper_nets] nets over $upper_min_length um with slack under $upper_slack ns"
route_on_layers $upper_nets {*}$upper_layers

# Clock nets over the same span go there too. Without it their global
# routes ran on met1 and met2 where detailed routing took met3 and met4 with
# up to 57% more load, and launch clocks read late at sign-off (layout run
# L27: 2 of the 200 worst endpoints beyond 0.25 ns of sign-off slack).
puts "upper layers: [llength $clock_upper_nets] clock nets over $upper_min_length um"
route_on_layers $clock_upper_nets {*}$upper_layers

global_route -allow_congestion -verbose \
    -congestion_report_file [file join $reports congestion.rpt]

source $rc_tcl
estimate_parasitics -global_routing
report_scene_slacks

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------

set setup_margin $tech(margin,global_route)
set hold_margin  $tech(hold_margin)

# Slew and load keep a third in hand here: nets that met 80% of the limit
# on the global routes reached 106% once extracted.
set slew_margin 30
set cap_margin  30

repair_design_all_nets -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------------------
# Diodes at the SRAM inputs
# ---------------------------------------------------------------------------

# Each logic-driven SRAM input gets a diode beside its pin. Without one, a
# met4 jog of 35 um on a net into din0 read 953 against 400 in sign-off's
# check, which counted no diffusion on that layer, while the router's own
# check passed it. Tied inputs and clock pins are left out.
set diode_cell [read_list [file join $tech_dir diode_cell.txt]]
set diode_master [[ord::get_db] findMaster $diode_cell]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_diodes 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set gap [expr {12 * $dbu}]
    if {[$macro getHalo] ne "NULL"} {
        set gap [expr {[[$macro getHalo] xMin] + 2 * $dbu}]
    }
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] ne "SIGNAL"
                || [regexp {^clk} [[$pin getMTerm] getName]]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        if {$driver eq "" || [$driver getName] in $tie_cell} {
            continue
        }

        # Beside the pin, on the nearest side of the macro inside the core
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set places {}
        foreach {distance px py} [list \
                [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - 2 * $dbu}] $y \
                [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y \
                [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - 3 * $dbu}] \
                [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] {
            if {$px >= [$core xMin] && $px <= [$core xMax] - 2 * $dbu
                    && $py >= [$core yMin] && $py <= [$core yMax] - 3 * $dbu} {
                lappend places [list $distance $px $py]
            }
        }
        lassign [lindex [lsort -integer -index 0 $places] 0] distance px py
        set diode [odb::dbInst_create $block $diode_master "sram_diode_$sram_diodes"]
        [$diode findITerm DIODE] connect $net
        $diode setLocation $px $py
        $diode setPlacementStatus PLACED
        incr sram_diodes
    }
}
puts "diodes at SRAM inputs: $sram_diodes"
detailed_placement

# ---------------------------------------------------------------------------
# One layer each way for long nets
# ---------------------------------------------------------------------------

# Each long net is kept to one horizontal and one vertical layer, those that
# carry most of its global route. With two layers each way open, detailed
# routing took the global routes as corridors and moved runs between met1
# and met3 or met2 and met4, whose resistance per um differs sevenfold, and
# the estimate on the global routes then read such nets at 0.40 of their
# extracted delay (layout run L34). Nets already kept to the upper layers
# have one layer each way.
set lengths_path [file join $reports global_lengths.txt]
report_wire_length -net [get_nets *] -global_route -verbose -file $lengths_path
set channel [open $lengths_path]
set columns [regexp -all -inline {\S+} [gets $channel]]
set positions {}
foreach column {net total_wl met1_wl met2_wl met3_wl met4_wl} {
    set position [lsearch -exact $columns $column]
    if {$position < 0} {
        error "global route lengths have no column $column"
    }
    lappend positions $position
}
set kept [dict create]
foreach net [concat $upper_nets $clock_upper_nets] {
    dict set kept $net 1
}
set pair_nets [dict create met1-met2 {} met2-met3 {} met3-met4 {}]
while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $columns]} {
        error "unparsed line in the global route lengths: $line"
    }
    lassign [lmap position $positions { lindex $fields $position }] net total met1 met2 met3 met4
    if {$total < $pair_min_length || [dict exists $kept $net]} {
        continue
    }
    set horizontal [expr {$met1 > $met3 ? 1 : 3}]
    set vertical   [expr {$met2 > $met4 ? 2 : 4}]
    if {$horizontal == 1 && $vertical == 4} {
        set pair [expr {$met1 + $met2 > $met3 + $met4 ? "met1-met2" : "met3-met4"}]
    } else {
        set pair [format "met%d-met%d" [expr {min($horizontal, $vertical)}] [expr {max($horizontal, $vertical)}]]
    }
    dict lappend pair_nets $pair $net
}
close $channel
dict for {pair nets} $pair_nets {
    puts "one layer each way: [llength $nets] nets over $pair_min_length um on $pair"
    route_on_layers $nets {*}[split $pair -]
}

# A full route after the repairs: the incremental one left a few gcell edges
# over capacity that a complete rip-up clears.
global_route -allow_congestion -verbose -congestion_iterations 100 \
    -congestion_report_file [file join $reports congestion.rpt]

# The full route moves nets that the repairs above had timed on other
# routes, and a net that it lengthened left the slew limit to the ECO stage,
# whose buffers then took 0.42 ns from the worst path (layout run L37).
# Repair therefore runs again on these routes, which detailed routing keeps.
estimate_parasitics -global_routing
report_scene_slacks
global_route -start_incremental
repair_design_all_nets -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion.rpt]

# ---------------------------------------------------------------------------
# Antenna diodes
# ---------------------------------------------------------------------------

repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > [file join $reports global_setup_paths.rpt]
report_hold_paths [file join $reports global_hold_paths.rpt]
report_tns -digits 3
report_scene_slacks
puts [format "worst slack with the global route margin %.3f" [expr {[worst_of max] - $setup_margin}]]
report_design_area
puts "antenna nets [check_antennas]"

save_stage 5_route global
write_guides [stage_path 5_route global.guide]
