# ===========================================================================
# cts.tcl  clock tree, repair at both corners
# ===========================================================================

set timing_corners {slow fast}
set wire_estimate placement
source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 3_place place.odb]
source [file join $block_dir floorplan.tcl]
source [file join $block_dir clock.tcl]
load_timing

set block [ord::get_db_block]
set_placement_padding -masters $tie_cell -left 1 -right 1

# ---------------------------------------------------------------------------
# Root clock gates at the die centre
# ---------------------------------------------------------------------------

set gate_master [read_list [file join $tech_dir clock_gate.txt]]
set root_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $gate_master && [regexp $root_gate_pattern [$inst getName]]} {
        lappend root_gates $inst
    }
}
if {[llength $root_gates] != $root_gate_count} {
    error "[llength $root_gates] root clock gates found, $root_gate_count expected"
}

lassign $root_gate_center center_x center_y
set rows_of_gates [expr {int(ceil([llength $root_gates] / double($root_gate_columns)))}]
set origin_x [expr {$center_x - ($root_gate_columns - 1) * $root_gate_pitch_x / 2}]
set origin_y [expr {$center_y - ($rows_of_gates - 1) * $root_gate_pitch_y / 2}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    set x [expr {$origin_x + ($index % $root_gate_columns) * $root_gate_pitch_x}]
    set y [expr {$origin_y + ($index / $root_gate_columns) * $root_gate_pitch_y}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement
foreach inst $root_gates {
    $inst setPlacementStatus FIRM
}

# The gates' scan enable and enable nets now reach the die centre.
estimate_parasitics -placement
repair_design_all_nets -placement
detailed_placement

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    set pin [$inst findITerm $macro_clock_pin]
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# ---------------------------------------------------------------------------
# Trunk and always-on branch
# ---------------------------------------------------------------------------

# The always-on registers and gates leave the port net for a buffer of their
# own beside the root gates, behind a buffer that stands in for a root gate's
# delay. One trunk buffer in the block then drives the sixteen root gates and
# that chain, so the port net has one load and the tree above the block is a
# trunk from the pin.
set port_net [[$block findBTerm $clock_port] getNet]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_x [expr {$origin_x - $root_gate_pitch_x}]
set always_on_cells {}
set feed_net $port_net
for {set stage 0} {$stage < $clock_always_on_stages} {incr stage} {
    set cell [odb::dbInst_create $block $trunk_master clock_always_on_$stage]
    set net [odb::dbNet_create $block clock_always_on_${stage}_x]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed_net
    [$cell findITerm X] connect $net
    $cell setLocation [expr {round($trunk_x * $dbu)}] [expr {round(($origin_y + 2 * $stage * $row_h) * $dbu)}]
    $cell setPlacementStatus PLACED
    lappend always_on_cells $cell
    set feed_net $net
}
set moved 0
foreach term [$port_net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || $inst in $root_gates || $inst in $always_on_cells} {
        continue
    }
    $term disconnect
    $term connect $feed_net
    incr moved
}

set trunk [odb::dbInst_create $block $trunk_master clock_trunk]
set trunk_net [odb::dbNet_create $block clock_trunk_x]
$trunk_net setSigType CLOCK
foreach term [$port_net getITerms] {
    if {![$term isOutputSignal]} {
        $term disconnect
        $term connect $trunk_net
    }
}
[$trunk findITerm A] connect $port_net
[$trunk findITerm X] connect $trunk_net
$trunk setLocation [expr {round($trunk_x * $dbu)}] [expr {round(($origin_y - 2 * $row_h) * $dbu)}]
$trunk setPlacementStatus PLACED
detailed_placement
foreach cell [concat [list $trunk] $always_on_cells] {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
}
$trunk_net setDoNotTouch 1
puts [format "trunk: %d root gates and the always-on branch (%d clock pins behind %d buffers) on %s" \
    [llength $root_gates] $moved [llength $always_on_cells] [$trunk getName]]

# ---------------------------------------------------------------------------
# Feed from the pin to the trunk buffer
# ---------------------------------------------------------------------------

# The pin stands far from the trunk buffer. Left to the tree builder, this
# feed got a buffer at the pin and one more on the way, whose place and size
# moved from run to run, and took 1.39 to 1.70 ns (run record R28). The flow
# places clock_feed_count buffers itself, the first at the pin and the rest
# evenly along the way, so that the feed is the same in every run.
set pin_x ""
foreach bpin [[$block findBTerm $clock_port] getBPins] {
    foreach box [$bpin getBoxes] {
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {$pin_x eq ""} {
    error "the $clock_port pin has no shape"
}
set core [$block getCoreArea]
set feed_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - round(20 * $dbu))}]
set feed_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - round(2 * $row_h * $dbu))}]
lassign [$trunk getLocation] trunk_dbu_x trunk_dbu_y
$trunk setDoNotTouch 0
[$trunk findITerm A] disconnect
set feed_net $port_net
set feed_cells {}
for {set index 0} {$index < $clock_feed_count} {incr index} {
    set share [expr {double($index) / $clock_feed_count}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $clock_feed_buffer] clock_feed_$index]
    set net [odb::dbNet_create $block clock_feed_${index}_x]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed_net
    [$cell findITerm X] connect $net
    $cell setLocation [expr {round($feed_x + $share * ($trunk_dbu_x - $feed_x))}] \
        [expr {round($feed_y + $share * ($trunk_dbu_y - $feed_y))}]
    $cell setPlacementStatus PLACED
    lappend feed_cells $cell
    set feed_net $net
}
[$trunk findITerm A] connect $feed_net
detailed_placement
foreach cell [concat $feed_cells [list $trunk]] {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
}
$port_net setDoNotTouch 1
foreach cell $feed_cells {
    lassign [$cell getLocation] x y
    puts [format "feed: %s %s at %.1f %.1f" [$cell getName] [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Local gates split by where their registers stand
# ---------------------------------------------------------------------------

# A local gate's registers can stand over much of the die, where the logic
# that they serve is spread, and the tree below the gate then runs that
# distance again after the upper tree has run it (run record R25). A gate
# whose registers' box is larger than the limit is cut into copies, each
# with the same clock, enable and test enable, by halving its registers
# along the longer side of their box at the median until each part fits the
# limit or would fall below the smallest part. Each copy stands at the
# centre of its part. An empty limit splits no gate.
proc pin_location {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        lassign [[$term getInst] getLocation] x y
    }
    return [list $x $y]
}

proc halve_sinks {sinks limit smallest} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit || [llength $sinks] < 2 * $smallest} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $smallest] \
                   [halve_sinks [lrange $sorted $half end] $limit $smallest]]
}

set split_gates 0
set split_copies 0
set split_candidates {}
if {$clock_gate_split_span ne ""} {
    set split_limit [expr {round($clock_gate_split_span * $dbu)}]
    set split_candidates [$block getInsts]
}
foreach inst $split_candidates {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]] || $inst in $root_gates} {
        continue
    }
    set out_net [[$inst findITerm GCLK] getNet]
    if {$out_net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach term [$out_net getITerms] {
        if {![$term isOutputSignal]} {
            lappend sinks [list $term {*}[pin_location $term]]
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set parts [halve_sinks $sinks $split_limit $clock_gate_split_smallest]
    set index 0
    foreach part $parts {
        set xs [lmap sink $part {lindex $sink 1}]
        set ys [lmap sink $part {lindex $sink 2}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part_$index"]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$out_net getName]_part_$index"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $part {
                set term [lindex $sink 0]
                $term disconnect
                $term connect $net
            }
            incr split_copies
        }
        if {[llength $parts] > 1} {
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
        }
        incr index
    }
    if {[llength $parts] > 1} {
        incr split_gates
        puts [format "gate %-60s %4d registers in %d parts" [$inst getName] [llength $sinks] [llength $parts]]
    }
}
if {$split_copies} {
    detailed_placement
    global_connect
}
puts "local gates split: $split_gates, into $split_copies more copies"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

set tree_buffers [read_list [file join $tech_dir cts_buffers.txt]]
set root_buffer  [read_list [file join $tech_dir cts_root.txt]]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -apply_ndr $clock_ndr -distance_between_buffers $clock_buffer_distance \
    {*}[router_options clock_tree_synthesis]

# ---------------------------------------------------------------------------
# SRAM clock pins on their interface registers' leaf net
# ---------------------------------------------------------------------------

# The leaf net is the one that clocks most of the registers joined to the
# macro's port-0 pins, directly or through the buffers and gates of repair.
proc register_clock_nets {macro term depth} {
    set counts {}
    set seen [list [$macro getName]]
    set nets [list [$term getNet]]
    for {set level 0} {$level < $depth && ![dict size $counts]} {incr level} {
        set next {}
        foreach net $nets {
            if {[llength [$net getITerms]] > 64} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[$inst getName] in $seen} {
                    continue
                }
                lappend seen [$inst getName]
                set clock_pin [$inst findITerm CLK]
                if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                    dict incr counts [[$clock_pin getNet] getName]
                    continue
                }
                foreach pin [$inst getITerms] {
                    if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && ![$pin isSpecial]
                            && [[$pin getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $counts
}

# A leaf behind a local clock gate runs only in its group's load cycles, so
# a macro's clock pin joins a leaf of its root branch that no local gate
# stops.
proc behind_local_gate {net} {
    for {set steps 0} {$steps < 64} {incr steps} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
            return [expr {$inst ni $::root_gates}]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    error "clock path of [$net getName] does not end"
}

# Leaf nets below a root net, through buffers and inverters alone
proc ungated_leaves {root_net} {
    set leaves {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(clk)?(buf|inv)_} $master]} {
                    lappend next [[$inst findITerm [expr {[regexp {inv} $master] ? "Y" : "X"}]] getNet]
                } elseif {[[$inst getMaster] isSequential] && ![regexp {__sdlclkp_} $master]} {
                    incr registers
                }
            }
            if {$registers} {
                lappend leaves $net
            }
        }
        set nets $next
    }
    return $leaves
}

dict for {name gated_net} $macro_clocks {
    set inst [$block findInst $name]
    set counts {}
    foreach term [$inst getITerms] {
        set pin_name [[$term getMTerm] getName]
        set matched 0
        foreach pattern $macro_data_pins {
            if {[string match $pattern $pin_name]} {
                set matched 1
            }
        }
        if {!$matched || [$term getNet] eq "NULL"} {
            continue
        }
        dict for {net count} [register_clock_nets $inst $term 3] {
            dict incr counts $net $count
        }
    }
    if {![dict size $counts]} {
        error "$name: no register on its port-0 pins"
    }
    dict for {net count} $counts {
        if {[behind_local_gate [$block findNet $net]]} {
            dict unset counts $net
        }
    }
    if {[dict size $counts]} {
        set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    } else {
        # Every interface register is gated: the nearest ungated leaf of the
        # macro's root branch
        lassign [[$inst findITerm $macro_clock_pin] getAvgXY] found pin_x pin_y
        set best ""
        foreach net [ungated_leaves [$block findNet $gated_net]] {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "$name: no ungated leaf below $gated_net"
        }
        set leaf $best
    }

    # A buffer on the leaf buffer's own input and placed beside it drives
    # the pin alone: the leaf wire reaches the macro's clock pin only round
    # its halo, and its slew broke the limit there. Placed at the pin
    # instead, the buffer's input wire broke it one level up. It is the
    # largest tree buffer, since its wire runs up to 670 um: a copy of a
    # clkbuf_8 leaf gave 0.48 ns at sample bank 6 (layout run L31).
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set index [llength [lsearch -all -glob [lmap i [$block getInsts] {$i getName}] macro_clock_buffer_*]]
    set macro_clock_master [[ord::get_db] findMaster [lindex $tree_buffers end]]
    set buffer [odb::dbInst_create $block $macro_clock_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    [$inst findITerm $macro_clock_pin] connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "macro clock %-40s by %-24s beside %-30s (was %s)" $name [$buffer getName] [$leaf_buffer getName] $gated_net]
}
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------

# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

set reports [file join $layout_dir 4_cts]
file mkdir $reports
report_clock_skew -digits 3
report_scene_slacks

# ---------------------------------------------------------------------------
# Local gates whose registers come early
# ---------------------------------------------------------------------------

# Register clock pins below a clock net, through buffers and inverters
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(clk)?(buf|inv)_} $master]} {
                    lappend next [[$inst findITerm [expr {[regexp {inv} $master] ? "Y" : "X"}]] getNet]
                } elseif {[[$inst getMaster] isSequential] && ![regexp {__sdlclkp_} $master]} {
                    lappend pins "[$inst getName]/[[$term getMTerm] getName]"
                }
            }
        }
        set nets $next
    }
    return $pins
}

# Mean late arrival over the pins that have one (a pin that no clock edge
# reaches reads -Inf)
proc mean_arrival {pin_names} {
    set total 0.0
    set count 0
    foreach name $pin_names {
        set value [get_property [get_pins $name] arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            set total [expr {$total + $value}]
            incr count
        }
    }
    expr {$count ? $total / $count : ""}
}

# The tree builder leaves some gates of the always-on branch at the level of
# its registers, so their groups come up to 0.4 ns before the mean. Each gate
# whose group is early by more than the limit gets delay buffers ahead of its
# clock pin, one for each step of the buffer's delay.
set clock_registers [all_registers -clock_pins -clock [get_clocks $clock_port]]
set clock_mean [mean_arrival [lmap pin $clock_registers {get_full_name $pin}]]
set delay_master [[ord::get_db] findMaster $clock_gate_delay_buffer]
set delay_count 0
set delayed_gates 0
foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]] || $inst in $root_gates} {
        continue
    }
    set group_mean [mean_arrival [registers_below [[$inst findITerm GCLK] getNet]]]
    if {$group_mean eq "" || $clock_mean - $group_mean <= $clock_gate_early_limit} {
        continue
    }
    set steps [expr {max(1, int(round(($clock_mean - $group_mean) / $clock_gate_delay_step)))}]
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    $clock_pin disconnect
    for {set step 0} {$step < $steps} {incr step} {
        set cell [odb::dbInst_create $block $delay_master clock_gate_delay_$delay_count]
        set net [odb::dbNet_create $block clock_gate_delay_${delay_count}_x]
        $net setSigType CLOCK
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        set feed $net
        incr delay_count
    }
    $clock_pin connect $feed
    incr delayed_gates
    puts [format "gate %-60s group %.3f ns against %.3f ns: %d delay buffers" \
        [$inst getName] $group_mean $clock_mean $steps]
}
puts "local gates delayed: $delayed_gates, with $delay_count buffers"

# Registers that no local gate stops hang on leaves of the root gates' and
# the always-on branch's trees, which have one gate fewer than the rest. The
# same rule holds there: a leaf whose registers are early by more than the
# limit gets delay buffers ahead of its leaf buffer. A leaf that a gate or
# the trunk drives directly, or that also feeds a gate or a buffer, is left
# alone.
set delayed_leaves 0
set tree_roots [lmap gate $root_gates {[$gate findITerm GCLK] getNet}]
lappend tree_roots [[[lindex $always_on_cells end] findITerm X] getNet]
foreach root_net $tree_roots {
    foreach leaf [ungated_leaves $root_net] {
        set driver [[$leaf getFirstOutput] getInst]
        if {![regexp {__clkbuf_} [[$driver getMaster] getName]] || [$driver getName] in [lmap cell $always_on_cells {$cell getName}]} {
            continue
        }
        set pins {}
        set others 0
        foreach term [$leaf getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal]} {
                continue
            }
            if {[[$inst getMaster] isSequential] && ![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
                lappend pins "[$inst getName]/[[$term getMTerm] getName]"
            } else {
                incr others
            }
        }
        if {$others} {
            continue
        }
        set group_mean [mean_arrival $pins]
        if {$group_mean eq "" || $clock_mean - $group_mean <= $clock_gate_early_limit} {
            continue
        }
        set steps [expr {max(1, int(round(($clock_mean - $group_mean) / $clock_gate_delay_step)))}]
        set input [$driver findITerm A]
        set feed [$input getNet]
        $input disconnect
        for {set step 0} {$step < $steps} {incr step} {
            set cell [odb::dbInst_create $block $delay_master clock_gate_delay_$delay_count]
            set net [odb::dbNet_create $block clock_gate_delay_${delay_count}_x]
            $net setSigType CLOCK
            [$cell findITerm A] connect $feed
            [$cell findITerm X] connect $net
            $cell setLocation {*}[$driver getLocation]
            $cell setPlacementStatus PLACED
            set feed $net
            incr delay_count
        }
        $input connect $feed
        incr delayed_leaves
        puts [format "leaf %-40s %3d registers %.3f ns against %.3f ns: %d delay buffers" \
            [$leaf getName] [llength $pins] $group_mean $clock_mean $steps]
    }
}
if {$delay_count} {
    detailed_placement
    global_connect
    estimate_parasitics -placement
}
puts "leaves delayed: $delayed_leaves; delay buffers in all: $delay_count"

# ---------------------------------------------------------------------------
# Repair at both corners
# ---------------------------------------------------------------------------

repair_design_all_nets -placement
set setup_margin $tech(margin,cts)
set hold_margin  $tech(hold_margin)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > [file join $reports setup_paths.rpt]
report_hold_paths [file join $reports hold_paths.rpt]
report_tns -digits 3
report_scene_slacks
puts [format "worst slack with the clock tree margin %.3f" [expr {[worst_of max] - $setup_margin}]]
report_design_area

save_stage 4_cts cts
