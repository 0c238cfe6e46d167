# ===========================================================================
# floorplan_rules.tcl  placed layout against the floorplan targets
# ===========================================================================

# Limits
set edge_keepout   20.0    ;# macro to die edge
set macro_halo     10.0
set strip_min      60.0    ;# between the two macros of a pair
set strip_max      150.0
set total_util_min 55.0    ;# the specification's 55%
set total_util_max 60.0
set region_util_max 63.0   ;# L24: middle west 62.1% placed, no overflow or marker
set signal_top     4       ;# met4
set scan_chains    8

if {![info exists rules]} {
    set rules {utilization keepout halo pairs columns pins layers scan}
}

set failures 0
proc result {rule passed text} {
    if {$passed} {
        puts [format "%-24s PASS  %s" $rule $text]
    } else {
        puts [format "%-24s FAIL  %s" $rule $text]
        incr ::failures
    }
}

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

proc load_layout {} {
    global block dbu die macros
    if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
        error "no DEF: set CHECK_DEF to a placed DEF"
    }
    uplevel #0 [list source [file join [file dirname [info script]] .. flow lib settings.tcl]]
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach path $::macro_lefs {
        read_lef $path
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]

    # Macros by bank name, such as SB3 or DB0
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![regexp {g_(sample|deskew)_bank\W+(\d+)\W} [$inst getName] -> kind index]} {
            error "macro [$inst getName] is no sample or deskew bank"
        }
        dict set macros [expr {$kind eq "sample" ? "SB" : "DB"}]$index $inst
    }
    if {[dict size $macros] != 12} {
        error "[dict size $macros] macros, 12 expected"
    }
}

proc halo_box {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
}

# ---------------------------------------------------------------------------
# Regions, from the macro places
# ---------------------------------------------------------------------------

proc find_regions {} {
    global macros die regions band_west band_east field_span
    set x0 [$die xMin]
    set x1 [$die xMax]
    set y0 [$die yMin]
    set y1 [$die yMax]
    set middle [expr {($y0 + $y1) / 2}]

    foreach kind {SB DB} {
        set left $x1
        set right $x0
        set low $y0
        set high $y1
        dict for {name inst} $macros {
            if {[string range $name 0 1] ne $kind} {
                continue
            }
            lassign [halo_box $inst] bx0 by0 bx1 by1
            set left  [expr {min($left, $bx0)}]
            set right [expr {max($right, $bx1)}]
            if {$by1 < $middle} {
                set low [expr {max($low, $by1)}]
            } else {
                set high [expr {min($high, $by0)}]
            }
        }
        set span($kind) [list $left $right $low $high]
    }
    lassign $span(SB) - sample_x1 west_y0 west_y1
    lassign $span(DB) deskew_x0 - east_y0 east_y1

    set band_west  [list $west_y0 $west_y1]
    set band_east  [list $east_y0 $east_y1]
    set field_span [list $sample_x1 $deskew_x0]
    set regions [dict create \
        sample_columns [list [list $x0 $y0 $sample_x1 $west_y0] [list $x0 $west_y1 $sample_x1 $y1]] \
        middle_west    [list [list $x0 $west_y0 $sample_x1 $west_y1]] \
        finger_field   [list [list $sample_x1 $y0 $deskew_x0 $y1]] \
        middle_east    [list [list $deskew_x0 $east_y0 $x1 $east_y1]] \
        deskew_column  [list [list $deskew_x0 $y0 $x1 $east_y0] [list $deskew_x0 $east_y1 $x1 $y1]]]
}

proc region_of {x y} {
    dict for {name boxes} $::regions {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return $name
            }
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Utilization: cells and taps over rows not under macros, halos or hard
# blockages
# ---------------------------------------------------------------------------

proc check_utilization {} {
    global block macros regions
    set covers {}
    dict for {name inst} $macros {
        lappend covers [halo_box $inst]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [[$blockage getBBox] getBox]
            lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    dict for {name boxes} $regions {
        set free($name) 0.0
        set used($name) 0.0
    }

    # Free row length per region, row by row
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ry0 [$box yMin]
        set ry1 [$box yMax]
        set height [expr {$ry1 - $ry0}]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach cover $covers {
            lassign $cover cx0 cy0 cx1 cy1
            if {$cy1 <= $ry0 || $cy0 >= $ry1} {
                continue
            }
            set next {}
            foreach piece $pieces {
                lassign $piece px0 px1
                if {$cx1 <= $px0 || $cx0 >= $px1} {
                    lappend next $piece
                    continue
                }
                if {$cx0 > $px0} {
                    lappend next [list $px0 $cx0]
                }
                if {$cx1 < $px1} {
                    lappend next [list $cx1 $px1]
                }
            }
            set pieces $next
        }
        set center_y [expr {($ry0 + $ry1) / 2}]
        dict for {name boxes} $regions {
            foreach region_box $boxes {
                lassign $region_box x0 y0 x1 y1
                if {$center_y < $y0 || $center_y >= $y1} {
                    continue
                }
                foreach piece $pieces {
                    lassign $piece px0 px1
                    set length [expr {min($px1, $x1) - max($px0, $x0)}]
                    if {$length > 0} {
                        set free($name) [expr {$free($name) + double($length) * $height}]
                    }
                }
            }
        }
    }

    # Cells and taps by the region of their centre; fill is not counted
    set outside 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER}} {
            continue
        }
        if {![$inst isPlaced]} {
            incr outside
            continue
        }
        set box [$inst getBBox]
        set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$name eq ""} {
            incr outside
            continue
        }
        set used($name) [expr {$used($name) + double([$box getDX]) * [$box getDY]}]
    }

    set scale [expr {double($::dbu) * $::dbu}]
    set total_used 0.0
    set total_free 0.0
    dict for {name boxes} $regions {
        set total_used [expr {$total_used + $used($name)}]
        set total_free [expr {$total_free + $free($name)}]
        if {$free($name) == 0} {
            result "utilization.$name" 0 "no free rows"
            continue
        }
        set percent [expr {100.0 * $used($name) / $free($name)}]
        result "utilization.$name" [expr {$percent <= $::region_util_max}] \
            [format "%.1f%% (%.0f of %.0f um2), at most %.0f%%" $percent \
                [expr {$used($name) / $scale}] [expr {$free($name) / $scale}] $::region_util_max]
    }
    set percent [expr {100.0 * $total_used / $total_free}]
    result utilization.total [expr {$percent >= $::total_util_min && $percent <= $::total_util_max}] \
        [format "%.1f%% (%.0f of %.0f um2), %.0f%% to %.0f%%" $percent \
            [expr {$total_used / $scale}] [expr {$total_free / $scale}] $::total_util_min $::total_util_max]
    result utilization.placed [expr {$outside == 0}] "$outside cells unplaced or outside every region"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc check_keepout {} {
    global macros die dbu
    set worst ""
    set least 1e12
    set off_grid {}
    set loose {}
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    dict for {name inst} $macros {
        set box [$inst getBBox]
        foreach gap [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                         [expr {[$die xMax] - [$box xMax]}] [expr {[$die yMax] - [$box yMax]}]] {
            if {$gap < $least} {
                set least $gap
                set worst $name
            }
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
            lappend off_grid $name
        }
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
            lappend loose $name
        }
    }
    result keepout.die_edge [expr {$least >= $::edge_keepout * $dbu}] \
        "nearest macro $worst at [um $least] um, at least $::edge_keepout um"
    result keepout.grid [expr {[llength $off_grid] == 0}] \
        "[llength $off_grid] macros off the manufacturing grid $off_grid"
    result keepout.fixed [expr {[llength $loose] == 0}] \
        "[llength $loose] macros not fixed $loose"
}

proc check_halo {} {
    global block macros dbu
    set short {}
    set boxes {}
    dict for {name inst} $macros {
        set halo [$inst getHalo]
        set need [expr {round($::macro_halo * $dbu)}]
        if {$halo eq "NULL" || [$halo xMin] < $need || [$halo yMin] < $need || \
                [$halo xMax] < $need || [$halo yMax] < $need} {
            lappend short $name
        }
        lappend boxes $name [halo_box $inst]
    }
    result halo.size [expr {[llength $short] == 0}] \
        "[llength $short] macros with a halo under $::macro_halo um $short"

    set overlaps {}
    foreach {first box} $boxes {
        foreach {second other} $boxes {
            if {[string compare $first $second] >= 0} {
                continue
            }
            lassign $box ax0 ay0 ax1 ay1
            lassign $other bx0 by0 bx1 by1
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                lappend overlaps $first/$second
            }
        }
    }
    result halo.macros [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping halos $overlaps"

    set intruders 0
    set example ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        foreach {name box} $boxes {
            lassign $box x0 y0 x1 y1
            if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
                incr intruders
                set example "[$inst getName] in $name"
                break
            }
        }
    }
    result halo.cells [expr {$intruders == 0}] "$intruders cells inside a macro halo $example"
}

proc check_pairs {} {
    global macros
    set faults {}
    set strips {}
    foreach {upper lower} {SB0 SB1 SB2 SB3 SB4 SB5 SB6 SB7 DB0 DB1 DB2 DB3} {
        set a [dict get $macros $upper]
        set b [dict get $macros $lower]
        if {[[$a getBBox] yMin] < [[$b getBBox] yMin]} {
            lassign [list $a $b] b a
        }
        set top [$a getBBox]
        set bottom [$b getBBox]
        set pair $upper/$lower
        if {[$a getOrient] ne "R0" || [$b getOrient] ne "MX"} {
            lappend faults "$pair is [$a getOrient] above [$b getOrient]"
        }
        if {[$top xMin] != [$bottom xMin]} {
            lappend faults "$pair not aligned"
        }
        set strip [expr {[$top yMin] - [$bottom yMax]}]
        lappend strips [um $strip]
        if {$strip < $::strip_min * $::dbu || $strip > $::strip_max * $::dbu} {
            lappend faults "$pair strip [um $strip] um"
        }
    }
    result pairs.orientation [expr {[llength $faults] == 0}] \
        "6 pairs R0 above MX, strips [lsort -unique $strips] um; [join $faults {, }]"
}

proc x_of {name} {
    [[dict get $::macros $name] getBBox] xMin
}
proc y_of {name} {
    [[dict get $::macros $name] getBBox] yMin
}

proc check_columns {} {
    set faults {}
    foreach {column names} {west {SB0 SB1 SB2 SB3} east {SB4 SB5 SB6 SB7} deskew {DB0 DB1 DB2 DB3}} {
        set x [x_of [lindex $names 0]]
        foreach name $names {
            if {[x_of $name] != $x} {
                lappend faults "$name out of the $column column"
            }
        }
        lassign $names n0 n1 s0 s1
        if {min([y_of $n0], [y_of $n1]) <= max([y_of $s0], [y_of $s1])} {
            lappend faults "$column column pair $n0/$n1 not north of $s0/$s1"
        }
    }
    if {!([x_of SB0] < [x_of SB4] && [x_of SB4] < [x_of DB0])} {
        lappend faults "columns not west to east SB0-3, SB4-7, DB0-3"
    }
    result pairs.columns [expr {[llength $faults] == 0}] \
        "sample columns west, deskew column east; [join $faults {, }]"
}

# ---------------------------------------------------------------------------
# Pins by interface
# ---------------------------------------------------------------------------

proc pin_place {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                return [list left $cy $layer]
            }
            if {[$box xMax] >= [$die xMax]} {
                return [list right $cy $layer]
            }
            if {[$box yMin] <= [$die yMin]} {
                return [list bottom $cx $layer]
            }
            if {[$box yMax] >= [$die yMax]} {
                return [list top $cx $layer]
            }
            return [list inside 0 $layer]
        }
    }
    return [list none 0 none]
}

proc check_pins {} {
    global block band_west band_east field_span
    set interfaces [list \
        transceiver {^(rx_|sample_clk$|sample_rst_n$)} left   $band_west  "middle band west" \
        host        {^(host_|clk$|rst_n$)}             top    $field_span "finger field" \
        decoder     {^sym_}                            right  $band_east  "middle band east" \
        test        {^(test_mode$|scan_)}              bottom $field_span "finger field"]
    set matched [dict create]
    foreach {interface pattern edge span where} $interfaces {
        set count 0
        set faults {}
        lassign $span low high
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern $name]} {
                continue
            }
            dict set matched $name 1
            incr count
            lassign [pin_place $bterm] side position layer
            if {$side ne $edge || $position < $low || $position > $high} {
                lappend faults "$name $side [um $position]"
            }
        }
        result pins.$interface [expr {$count > 0 && [llength $faults] == 0}] \
            "$count ports on the $edge edge of the $where ([um $low] to [um $high] um); [lrange $faults 0 4]"
    }
    set stray {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $matched [$bterm getName]]} {
            lappend stray [$bterm getName]
        }
    }
    result pins.planned [expr {[llength $stray] == 0}] "[llength $stray] ports of no interface $stray"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

proc layer_number {name} {
    if {![regexp {^met(\d)$} $name -> number]} {
        return 0
    }
    return $number
}

proc check_layers {} {
    global block
    lassign [split $::signal_layers -] low high
    result layers.flow [expr {$low eq "met1" && [layer_number $high] == $::signal_top}] \
        "the flow routes signals on $::signal_layers"
    set pin_layers [list $::pin_layer_horizontal $::pin_layer_vertical]
    set bad_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set layer [lindex [pin_place $bterm] 2]
        set number [layer_number $layer]
        if {$number < 1 || $number > $::signal_top} {
            lappend bad_pins "[$bterm getName] $layer"
        }
    }
    result layers.pins [expr {[llength $bad_pins] == 0}] \
        "signal pins on met1 to met$::signal_top; [lrange $bad_pins 0 4]"

    set high_wires 0
    set wired 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr wired
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > $::signal_top} {
                incr high_wires
                break
            }
        }
    }
    result layers.signal_wires [expr {$high_wires == 0}] \
        "$high_wires of $wired routed signal nets above met$::signal_top"

    set supply_layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            # Via stacks add short DRCFILL pads on met2 and met3.
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
                    dict set supply_layers [[$sbox getTechLayer] getName] 1
                }
            }
        }
    }
    set supply [lsort [dict keys $supply_layers]]
    set stray {}
    foreach layer $supply {
        if {$layer ni {met1 met4 met5}} {
            lappend stray $layer
        }
    }
    result layers.supply [expr {"met5" in $supply && [llength $stray] == 0}] \
        "supply rails and straps on $supply, at most met1, met4 and met5"
}

# ---------------------------------------------------------------------------
# Scan chains: scan_in[i] through the scan flops to scan_out[i]
# ---------------------------------------------------------------------------

proc passes_through {master} {
    regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|dlxtn)\w*$} $master
}

# An and2 whose other input comes from test_mode passes the chain in shift
proc test_mode_gate {inst entry} {
    if {![regexp {__and2_} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] || $other eq $entry || [$other getNet] eq "NULL"} {
            continue
        }
        if {[[$other getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$other getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "test_mode"} {
                    return 1
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || ![passes_through [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
    }
    return 0
}

proc clock_source {iterm} {
    set seen 0
    while {[incr seen] < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return unconnected
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(dlclkp|sdlclkp)} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[passes_through $master]} {
            set iterm [$inst findITerm A]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return loop
}

# Next scan inputs or scan_out ports reached from a net through buffers
proc scan_sinks {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out} [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $iterm
            } elseif {[passes_through [[$inst getMaster] getName]] || [test_mode_gate $inst $iterm]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc check_scan {} {
    global block
    set flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr flops
        }
    }
    set inputs 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in} [$bterm getName]] && [$bterm getNet] ne "NULL" && \
                [llength [[$bterm getNet] getITerms]] > 0} {
            incr inputs
        }
    }
    if {$flops == 0 || $inputs == 0} {
        result scan.chains 0 "not yet stitched: $flops scan flops, $inputs scan inputs with loads"
        return
    }

    set chained 0
    set faults {}
    set lengths {}
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set start [$block findBTerm "scan_in\[$index\]"]
        if {$start eq "NULL" || [$start getNet] eq "NULL"} {
            lappend faults "chain $index has no input"
            continue
        }
        set net [$start getNet]
        set length 0
        set domains [dict create]
        set end ""
        while {$length <= $flops} {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                lappend faults "chain $index splits or stops after $length flops"
                break
            }
            set sink [lindex $sinks 0]
            if {[string match *BTerm* $sink]} {
                set end [$sink getName]
                break
            }
            set inst [$sink getInst]
            incr length
            dict set domains [clock_source [$inst findITerm CLK]] 1
            set output [$inst findITerm Q]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                lappend faults "chain $index ends at [$inst getName]"
                break
            }
            set net [$output getNet]
        }
        if {$end ne "" && $end ne "scan_out\[$index\]"} {
            lappend faults "chain $index ends at $end"
        }
        if {[dict size $domains] > 1} {
            lappend faults "chain $index crosses [dict keys $domains]"
        }
        incr chained $length
        lappend lengths $length
    }
    result scan.chains [expr {[llength $faults] == 0}] \
        "chain lengths $lengths; [lrange $faults 0 4]"
    result scan.flops [expr {$chained == $flops}] "$chained of $flops scan flops on a chain"
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

if {[catch {
    load_layout
    find_regions
    foreach rule $rules {
        check_$rule
    }
} message]} {
    puts [format "%-24s FAIL  %s" check "did not complete: $message"]
    exit 2
}
if {$failures > 0} {
    puts "$failures rules failed"
    exit 1
}
puts "all rules pass"
exit 0
