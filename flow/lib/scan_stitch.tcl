# ===========================================================================
# scan_stitch.tcl  scan chains stitched by location
# ===========================================================================

# Sourced by the placement script after global placement, on the scan flops
# of scan_swap.tcl. Repair and detailed placement follow in that script.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count    8
set sample_chain   0
set core_clock     clk
set sample_clock   sample_clk
set scan_bucket    25.0
set lockup_master  [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set output_master  [$db findMaster [read_list [file join $tech_dir port_buffer.txt]]]
set out_gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set test_mode_net   [[$block findBTerm test_mode] getNet]

# Scan enable tree: buf_8 into 0.12 pF of wire and pins. At 0.16 pF four
# buffer inputs of the routed tree reached 0.54 to 0.56 ns at the slow
# corner, against the constraints' limit of 0.5 ns.
set enable_master    [$db findMaster sky130_fd_sc_hd__buf_8]
set enable_fanout    24
set enable_load      0.12
set enable_input     [get_property [lindex [get_lib_pins */sky130_fd_sc_hd__buf_8/A] 0] capacitance]
set enable_buffers   0
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]

# A change of root branch costs a lockup latch, so the walk stays on its
# branch while the nearest flop of the branch is at most this much farther
# (um) than the nearest flop of any branch. Every gate is open in shift, and
# the registers behind one root gate share its upper tree, which the tree
# builder balances; a step between two local gates of one root branch is
# timed for hold in shift mode and repaired like any other path.
set branch_penalty 150.0
source [file join $block_dir clock.tcl]

# First stages of sync_cell, inside reset_sync too. Such a flop may only be
# followed by a flop of its own branch: a lockup latch or a scan_out port
# behind it would be a second load of a synchronizer stage. The database
# escapes the brackets of flattened names.
set first_stage_pattern {\.stage\\?\[0\\?\](\\?\[[0-9]+\\?\])?(\$|$)}

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

proc instance_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Port, root clock gate and inversions on the way to a clock pin
proc clock_branch {iterm} {
    set gates {}
    set inverted 0
    set steps 0
    while {[incr steps] < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[[$iterm getInst] getName] has an unconnected clock"
        }
        foreach bterm [$net getBTerms] {
            set root [lindex [lreverse $gates] 0]
            if {$root eq "" || ![regexp $::root_gate_pattern $root]} {
                set root ""
            }
            return [list [$bterm getName] [join [concat [$bterm getName] $root] >] $inverted]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            lappend gates [$inst getName]
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?buf_} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {__(clk)?inv_} $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$inst findITerm A]
        } else {
            error "clock net [$net getName] comes from [$inst getName] ($master)"
        }
    }
    error "clock path of [[$iterm getInst] getName] does not end"
}

# Cuts items {x y ...} into count groups of equal size (within one), each
# time across the longer side of their bounding box
proc split_by_location {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set low [expr {$count / 2}]
    set cut [expr {int(round([llength $items] * double($low) / $count))}]
    concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $low] \
           [split_by_location [lrange $sorted $cut end] [expr {$count - $low}]]
}

# Nearest unused flop to (x, y) in the buckets whose names start with prefix,
# by Manhattan distance, no farther than limit; empty if there is none
proc nearest_flop {prefix x y limit} {
    upvar #0 scan_grid grid scan_used used flop_x fx flop_y fy
    set cell $::scan_bucket
    set cx [expr {int(floor($x / $cell))}]
    set cy [expr {int(floor($y / $cell))}]
    set best ""
    set best_distance Inf
    for {set ring 0} {$ring <= $::scan_rings} {incr ring} {
        if {($ring - 1) * $cell > $limit || ($ring - 1) * $cell > $best_distance} {
            break
        }
        for {set gx [expr {$cx - $ring}]} {$gx <= $cx + $ring} {incr gx} {
            set step [expr {abs($gx - $cx) == $ring ? 1 : 2 * $ring}]
            for {set gy [expr {$cy - $ring}]} {$gy <= $cy + $ring} {incr gy $step} {
                set key "$prefix$gx,$gy"
                if {![info exists grid($key)]} {
                    continue
                }
                set left {}
                foreach index $grid($key) {
                    if {[info exists used($index)]} {
                        continue
                    }
                    lappend left $index
                    set distance [expr {abs($fx($index) - $x) + abs($fy($index) - $y)}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                if {[llength $left] == 0} {
                    unset grid($key)
                } else {
                    set grid($key) $left
                }
            }
        }
    }
    if {$best eq "" || $best_distance > $limit} {
        return ""
    }
    list $best $best_distance
}

# Nearest-neighbour walk through members from (x, y), kept on one clock
# branch while that costs at most the branch penalty
proc order_chain {members x y} {
    upvar #0 scan_grid grid scan_used used flop_x fx flop_y fy flop_branch fb
    array unset grid
    array unset used
    foreach index $members {
        set key "[expr {int(floor($fx($index) / $::scan_bucket))}],[expr {int(floor($fy($index) / $::scan_bucket))}]"
        lappend grid(*$key) $index
        lappend grid($fb($index)*$key) $index
    }
    set order {}
    set branch ""
    while {[llength $order] < [llength $members]} {
        lassign [nearest_flop * $x $y Inf] next distance
        if {$branch ne ""} {
            set same [nearest_flop $branch* $x $y [expr {$distance + $::branch_penalty}]]
            if {$same ne ""} {
                set next [lindex $same 0]
            }
        }
        set used($next) 1
        lappend order $next
        set branch $fb($next)
        set x $fx($next)
        set y $fy($next)
    }
    return $order
}

# Removes a buffer or tie cell whose outputs drive nothing, and then the
# drivers of its inputs that this leaves without loads
proc remove_unloaded {inst} {
    if {![regexp {__(buf|clkbuf|conb)_} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set driver [net_driver $net]
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
        } elseif {$driver ne "" && [$net getITermCount] == 1} {
            remove_unloaded [$driver getInst]
        }
    }
}

# Names as the netlist writes them, without the database's escapes
proc netlist_name {name} {
    string map {\\[ [ \\] ]} $name
}

# The point itself, or the nearest point beside the macro halo that holds it
proc free_point {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                           [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
        }
    }
    list $x $y
}

# New cells stand off the macros; detailed placement legalizes them.
proc place_at {inst x y} {
    lassign [free_point $x $y] x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Manhattan distance, with the way round a macro that stands between the
# two points across its full width or height
proc route_span {x0 y0 x1 y1} {
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {abs($y1 - $y0) < $::macro_short && abs($x1 - $x0) < $::macro_short} {
        return $span
    }
    set detour 0.0
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {min($y0, $y1) <= $by0 && max($y0, $y1) >= $by1 && min($x0, $x1) > $bx0 && max($x0, $x1) < $bx1} {
            set detour [expr {max($detour, 2 * min(min($x0, $x1) - $bx0, $bx1 - max($x0, $x1)))}]
        }
        if {min($x0, $x1) <= $bx0 && max($x0, $x1) >= $bx1 && min($y0, $y1) > $by0 && max($y0, $y1) < $by1} {
            set detour [expr {max($detour, 2 * min(min($y0, $y1) - $by0, $by1 - max($y0, $y1)))}]
        }
    }
    expr {$span + $detour}
}

# Corners of the way from one point to another: x first, then y, or round
# the side of a macro that stands between them, as route_span counts it
proc route_path {x0 y0 x1 y1} {
    set path [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    set detour 0.0
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {min($y0, $y1) <= $by0 && max($y0, $y1) >= $by1 && min($x0, $x1) > $bx0 && max($x0, $x1) < $bx1} {
            set low [expr {min($x0, $x1) - $bx0}]
            set high [expr {$bx1 - max($x0, $x1)}]
            if {2 * min($low, $high) > $detour} {
                set detour [expr {2 * min($low, $high)}]
                set side [expr {$low <= $high ? $bx0 : $bx1}]
                set path [list [list $x0 $y0] [list $side $y0] [list $side $y1] [list $x1 $y1]]
            }
        }
        if {min($x0, $x1) <= $bx0 && max($x0, $x1) >= $bx1 && min($y0, $y1) > $by0 && max($y0, $y1) < $by1} {
            set low [expr {min($y0, $y1) - $by0}]
            set high [expr {$by1 - max($y0, $y1)}]
            if {2 * min($low, $high) > $detour} {
                set detour [expr {2 * min($low, $high)}]
                set side [expr {$low <= $high ? $by0 : $by1}]
                set path [list [list $x0 $y0] [list $x0 $side] [list $x1 $side] [list $x1 $y1]]
            }
        }
    }
    return $path
}

# The point at a distance along a path of corners
proc point_along {path distance} {
    lassign [lindex $path 0] x y
    foreach corner [lrange $path 1 end] {
        lassign $corner next_x next_y
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        if {$distance <= $length && $length > 0} {
            set share [expr {double($distance) / $length}]
            return [list [expr {$x + $share * ($next_x - $x)}] [expr {$y + $share * ($next_y - $y)}]]
        }
        set distance [expr {$distance - $length}]
        set x $next_x
        set y $next_y
    }
    list $x $y
}

# Load on a driver at (x, y): the rectilinear spanning tree of its loads
# {x y capacitance pin} and their pins
proc tree_load {loads x y} {
    set points [list [list $x $y]]
    set load 0.0
    foreach item $loads {
        lappend points [lrange $item 0 1]
        set load [expr {$load + [lindex $item 2]}]
    }
    set count [llength $points]
    for {set index 1} {$index < $count} {incr index} {
        set distance($index) Inf
    }
    set last 0
    set length 0.0
    for {set step 1} {$step < $count} {incr step} {
        lassign [lindex $points $last] last_x last_y
        set best ""
        foreach index [array names distance] {
            lassign [lindex $points $index] point_x point_y
            set span [route_span $point_x $point_y $last_x $last_y]
            if {$span < $distance($index)} {
                set distance($index) $span
            }
            if {$best eq "" || $distance($index) < $distance($best)} {
                set best $index
            }
        }
        set length [expr {$length + $distance($best)}]
        unset distance($best)
        set last $best
    }
    expr {$load + $length * $::wire_capacitance}
}

proc centroid {loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $loads {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

# Halves loads across the longer side until each group fits one buffer
proc group_loads {loads} {
    if {[llength $loads] == 1} {
        return [list $loads]
    }
    if {[llength $loads] <= $::enable_fanout} {
        if {[tree_load $loads {*}[free_point {*}[centroid $loads]]] <= $::enable_load} {
            return [list $loads]
        }
    }
    concat {*}[lmap half [split_by_location $loads 2] {group_loads $half}]
}

proc enable_buffer {x y} {
    set name "scan_enable_buffer_$::enable_buffers"
    set buffer [odb::dbInst_create $::block $::enable_master $name]
    set net [odb::dbNet_create $::block "scan_enable_$::enable_buffers"]
    [$buffer findITerm X] connect $net
    place_at $buffer $x $y
    incr ::enable_buffers
    list $buffer $net
}

# One buffer for loads, at their centre unless given, with repeaters on the
# wires that are longer than its share of the load allows; returns the
# buffer's input as a load
proc drive_loads {loads {x ""} {y ""}} {
    if {$x eq ""} {
        lassign [free_point {*}[centroid $loads]] x y
    }
    lassign [enable_buffer $x $y] buffer net
    set reach Inf
    if {[tree_load $loads $x $y] > $::enable_load} {
        set pins 0.0
        foreach item $loads {
            set pins [expr {$pins + [lindex $item 2]}]
        }
        set reach [expr {max(50.0, ($::enable_load - $pins) / ([llength $loads] * $::wire_capacitance))}]
    }
    foreach item $loads {
        lassign $item load_x load_y capacitance pin
        # Repeaters go along the way round a macro, not across it: placed
        # across, two of them ended on its two edges with the whole detour
        # between them (0.53 ns).
        set span [route_span $x $y $load_x $load_y]
        set path [route_path $x $y $load_x $load_y]
        set segments [expr {int(ceil($span / $reach))}]
        set from_net $net
        for {set segment 1} {$segment < $segments} {incr segment} {
            set part [expr {$segment / double($segments) * $span}]
            lassign [enable_buffer {*}[point_along $path $part]] repeater repeater_net
            [$repeater findITerm A] connect $from_net
            set from_net $repeater_net
        }
        $pin connect $from_net
    }
    list $x $y $::enable_input [$buffer findITerm A]
}

# ---------------------------------------------------------------------------
# Scan flops and their clocks
# ---------------------------------------------------------------------------

# Macros with their halos, and a micron to spare
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_halo [$inst getHalo]
    set margin 1.0
    if {$macro_halo ne "NULL"} {
        set margin [expr {1.0 + [$macro_halo xMin] / double($dbu)}]
    }
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $margin}] \
                              [expr {[$box yMin] / double($dbu) - $margin}] \
                              [expr {[$box xMax] / double($dbu) + $margin}] \
                              [expr {[$box yMax] / double($dbu) + $margin}]]
}
set macro_short Inf
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set macro_short [expr {min($macro_short, $x1 - $x0, $y1 - $y0)}]
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__df} $master]} {
        error "[$inst getName] ($master) has no scan twin: scan_swap.tcl has not run"
    }
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        error "[$inst getName] ($master) is no rising-edge scan flop with SCE"
    }
    lappend flops $inst
}
if {[llength $flops] == 0} {
    error "no scan flop to stitch"
}

foreach table {flop_x flop_y flop_branch flop_port flop_inst flop_first} {
    array unset $table
}
set clocks [dict create]
set first_stages 0
set index 0
foreach inst $flops {
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $clocks $key]} {
        dict set clocks $key [clock_branch [$inst findITerm CLK]]
    }
    lassign [dict get $clocks $key] port branch inverted
    if {$inverted} {
        error "[$inst getName] is clocked on the falling edge of $port"
    }
    if {$port ni [list $core_clock $sample_clock]} {
        error "[$inst getName] is clocked from $port"
    }
    # Global placement leaves a few flops on macro halos, which legalization
    # moves to their edges.
    lassign [free_point {*}[instance_center $inst]] flop_x($index) flop_y($index)
    set flop_branch($index) $branch
    set flop_port($index) $port
    set flop_inst($index) $inst
    set flop_first($index) [regexp $first_stage_pattern [$inst getName]]
    incr first_stages $flop_first($index)
    incr index
}

# ---------------------------------------------------------------------------
# Chains and their ports
# ---------------------------------------------------------------------------

proc port_center {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $name"
    }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set sample_members {}
set core_items {}
foreach index [array names flop_inst] {
    if {$flop_port($index) eq $sample_clock} {
        lappend sample_members $index
    } else {
        lappend core_items [list $flop_x($index) $flop_y($index) $index]
    }
}
if {[llength $sample_members] == 0 || [llength $core_items] == 0} {
    error "[llength $sample_members] sample and [llength $core_items] core flops"
}

# The core regions go to the other chains in the order of their scan_in
# ports along the die edge.
set core_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain != $sample_chain} {
        lappend core_chains [list $chain [lindex [port_center "scan_in\[$chain\]"] 0]]
    }
}
set core_chains [lmap entry [lsort -real -index 1 $core_chains] {lindex $entry 0}]

set regions {}
foreach group [split_by_location $core_items [llength $core_chains]] {
    set sum 0.0
    foreach item $group {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    lappend regions [list [expr {$sum / [llength $group]}] [lmap item $group {lindex $item 2}]]
}
set regions [lsort -real -index 0 $regions]

set members [dict create $sample_chain $sample_members]
foreach chain $core_chains region $regions {
    dict set members $chain [lindex $region 1]
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set scan_rings [expr {int(ceil(max([$die dx], [$die dy]) / double($dbu) / $scan_bucket)) + 1}]

set orders [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [port_center "scan_in\[$chain\]"] x y
    set order [order_chain [dict get $members $chain] $x $y]

    # A synchronizer's first stage at the end of a branch run trades places
    # with the nearest earlier flop of the run that is no first stage.
    set last [expr {[llength $order] - 1}]
    for {set position 0} {$position <= $last} {incr position} {
        set index [lindex $order $position]
        if {!$flop_first($index)} {
            continue
        }
        if {$position < $last && $flop_branch([lindex $order $position+1]) eq $flop_branch($index)} {
            continue
        }
        set swapped 0
        for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $order $other]
            if {$flop_branch($candidate) ne $flop_branch($index)} {
                break
            }
            if {!$flop_first($candidate)} {
                lset order $other $index
                lset order $position $candidate
                set swapped 1
                break
            }
        }
        if {!$swapped} {
            error "chain $chain: [$flop_inst($index) getName] would end a branch run"
        }
    }
    dict set orders $chain $order
}

# ---------------------------------------------------------------------------
# Scan outputs
# ---------------------------------------------------------------------------

# The RTL ties scan_out low through a buffer; the tie and its buffer go.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $net]
    if {$driver ne ""} {
        $driver disconnect
        remove_unloaded [$driver getInst]
    }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set chain_file [stage_path 3_place scan_chains.txt]
file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
puts $channel "# Scan chains of [$block getName] in shift order from scan_in, written by flow/lib/scan_stitch.tcl"
puts $channel "# chain INDEX CLOCK FLOPS SCAN_IN SCAN_OUT, then one line a cell: flop or lockup, INDEX, instance"

set lockups 0
set summary [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [dict get $orders $chain]
    set clock $flop_port([lindex $order 0])
    puts $channel "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"

    lassign [port_center "scan_in\[$chain\]"] x y
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set branch ""
    set clock_net ""
    set wire 0.0
    set chain_lockups 0
    foreach index $order {
        set inst $flop_inst($index)
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect

        # Lockup latch on the launching flop's clock, open while it is low
        if {$branch ne "" && $flop_branch($index) ne $branch} {
            set name "scan_lockup_${chain}_$chain_lockups"
            set lockup [odb::dbInst_create $block $lockup_master $name]
            set lockup_net [odb::dbNet_create $block ${name}_q]
            [$lockup findITerm D] connect $net
            [$lockup findITerm GATE_N] connect $clock_net
            [$lockup findITerm Q] connect $lockup_net
            place_at $lockup [expr {($x + $flop_x($index)) / 2}] [expr {($y + $flop_y($index)) / 2}]
            puts $channel "lockup $chain $name"
            set net $lockup_net
            incr chain_lockups
        }
        $scan_input connect $net
        puts $channel "flop $chain [netlist_name [$inst getName]]"

        set wire [expr {$wire + abs($x - $flop_x($index)) + abs($y - $flop_y($index))}]
        set x $flop_x($index)
        set y $flop_y($index)
        set net [[$inst findITerm Q] getNet]
        set branch $flop_branch($index)
        set clock_net [[$inst findITerm CLK] getNet]
    }

    # scan_out is 0 in function, so the chain's end passes only in test mode.
    lassign [port_center "scan_out\[$chain\]"] port_x port_y
    set name "scan_out_gate_$chain"
    set gate [odb::dbInst_create $block $out_gate_master $name]
    set gated_net [odb::dbNet_create $block ${name}_x]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated_net
    place_at $gate $port_x $port_y
    set net $gated_net

    # The port's buffer stands beside it and is held, as the other ports' are.
    set name "scan_out_buffer_$chain"
    set buffer [odb::dbInst_create $block $output_master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    place_at $buffer $port_x $port_y
    $buffer setDoNotTouch 1
    set wire [expr {$wire + abs($x - $port_x) + abs($y - $port_y)}]

    incr lockups $chain_lockups
    dict set summary $chain [list $clock [llength $order] $chain_lockups $wire]
}
close $channel

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# The tree of the swap follows names; it is taken down and built again by
# location. Both modes hold scan_en by case analysis, so repair sees no slew
# on the tree: each buffer is given a load that it drives within the slew
# limit at the slow corner, counted from the wire of the spanning tree of
# its group and the pins.
set loads {}
set drivers [dict create]
set enable_pin [get_property [lindex [get_lib_pins */sky130_fd_sc_hd__sdfxtp_1/SCE] 0] capacitance]
foreach index [array names flop_inst] {
    set scan_enable [$flop_inst($index) findITerm SCE]
    set net [$scan_enable getNet]
    if {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver ne ""} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
        $scan_enable disconnect
    }
    lappend loads [list $flop_x($index) $flop_y($index) $enable_pin $scan_enable]
}
dict for {name inst} $drivers {
    if {[$block findInst $name] ne "NULL"} {
        remove_unloaded $inst
    }
}

set level 0
while {[llength $loads] > 1} {
    set groups [group_loads $loads]

    # Loads that lie too far apart to share a buffer are paired, and the
    # wires to them get repeaters.
    if {[llength $groups] == [llength $loads]} {
        set groups [split_by_location $loads [expr {([llength $loads] + 1) / 2}]]
    }

    set next {}
    foreach group $groups {
        if {[llength $group] == 1 && $level > 0} {
            lappend next [lindex $group 0]
            continue
        }
        lappend next [drive_loads $group]
    }
    set loads $next
    incr level
}

# The root stands beside the port, which then drives it and the clock gates.
lassign [port_center scan_en] x y
set root [drive_loads $loads $x $y]
[lindex $root 3] connect [[$block findBTerm scan_en] getNet]

# Setup repair takes out buffers that it finds on no timed path, which all
# of the tree's are; its nets are kept as they are, and its cells may be sized.
for {set index 0} {$index < $enable_buffers} {incr index} {
    [$block findNet "scan_enable_$index"] setDoNotTouch 1
}

# New cells join the supply nets
global_connect

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

dict for {chain entry} $summary {
    lassign $entry clock length chain_lockups wire
    puts [format "scan chain %d  %-10s %6d flops %4d lockups %9.0f um" \
        $chain $clock $length $chain_lockups $wire]
}
set branches [dict create]
foreach index [array names flop_branch] {
    dict set branches $flop_branch($index) 1
}
puts [format "scan stitch  %d flops on %d clock branches in %d chains, %d lockups, %d synchronizer first stages" \
    [llength $flops] [dict size $branches] $chain_count $lockups $first_stages]
puts [format "scan stitch  %d scan enable buffers, %d levels below the root" $enable_buffers $level]
puts "scan stitch  chains written to $chain_file"
