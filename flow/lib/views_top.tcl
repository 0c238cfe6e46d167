# ===========================================================================
# views_top.tcl  trial top built on the block's hand-off views
# ===========================================================================

# TOP_STEP is layout (netlist, floorplan, grid and route of the trial top),
# slow, typical or fast (timing of the routed top at that corner), or
# verdict (run by tclsh on the logs of the other steps).

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc emit {args} {
    puts "VIEWS_TOP [join $args { }]"
}

# A fault is reported and judged by the verdict step; the session goes on.
proc problem {text} {
    emit problem $text
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "views_top.tcl: no file $path"
    }
    return $path
}

set step      [setting TOP_STEP ""]
set block     [setting BLOCK lugo_rake]
set top       ${block}_top
set views_dir [setting VIEWS_DIR build/layout/views]
set tech_dir  [setting TECH_DIR build/tech]
set work_dir  [setting VIEWS_TOP_DIR build/layout/views_top]
set corners   {slow typical fast}

if {$step ni [concat layout $corners verdict]} {
    error "views_top.tcl: TOP_STEP must be layout, slow, typical, fast or verdict, not '$step'"
}

# ===========================================================================
# Verdict on the logs of every step
# ===========================================================================

# The router's grid check joins a block's pin only through a via or port
# inside the pin's shape, and none can reach a met5 pin under the abstract's
# closed layers. Its reports on the block's own supply pins are therefore
# counted here, and each such pin is judged by the layout step's geometry
# check; every other report of the grid check is a fault.
proc grid_messages {text problems_name} {
    upvar $problems_name problems
    set block_pins {}
    foreach {match net x0 y0 x1 y1} [regexp -all -inline -line \
            {^VIEWS_TOP block_supply_pin (\S+) (\S+) (\S+) (\S+) (\S+)$} $text] {
        dict set block_pins [list $net $x0 $y0 $x1 $y1] 1
    }
    set joined {}
    set block_shapes 0
    foreach line [split $text "\n"] {
        if {![regexp {^\[(WARNING|ERROR|INFO) PSM-(\d+)\] (.*)$} $line -> level code message]} {
            continue
        }
        if {$code eq "0040" && [regexp {All shapes on net (\S+) are connected} $message -> net]} {
            lappend joined $net
        } elseif {$code eq "0038" && [regexp {on net (\S+) at \(([-0-9.]+)um, ([-0-9.]+)um\) - \(([-0-9.]+)um, ([-0-9.]+)um\), layer: met5} \
                $message -> net x0 y0 x1 y1] &&
                [dict exists $block_pins [list $net {*}[lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}]]]} {
            incr block_shapes
        } elseif {$code eq "0039" && [regexp {^Unconnected instance u_block/(VDD|VSS) } $message]} {
            continue
        } elseif {$level eq "WARNING" && [regexp {0 cell.*\(first u_block/(VDD|VSS)\)} $message]} {
            continue
        } elseif {$level ne "INFO"} {
            lappend problems "layout: grid check: $message"
        }
    }
    foreach net {VDD VSS} {
        if {$net ni $joined} {
            lappend problems "layout: grid check: not every shape of the top's $net grid is joined"
        }
    }
    puts "layout grid check: $block_shapes of [dict size $block_pins] block supply pins\
        not joined by the router's check (met5 pins), each judged by geometry"
}

if {$step eq "verdict"} {
    set problems {}
    foreach name [concat layout $corners] {
        set log [file join $work_dir $name.log]
        if {![file isfile $log]} {
            lappend problems "$name: no log $log"
            continue
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        foreach line [split $text "\n"] {
            if {[regexp {^VIEWS_TOP problem (.*)$} $line -> message]} {
                lappend problems "$name: $message"
            }
            if {[regexp {^VIEWS_TOP summary (.*)$} $line -> message]} {
                puts "$name: $message"
            }
        }
        if {$name eq "layout"} {
            grid_messages $text problems
        }
        if {![regexp -line {^VIEWS_TOP done } $text]} {
            set errors [regexp -all -inline -line {^\[ERROR .*$|^Error: .*$} $text]
            lappend problems "$name: the step did not reach its end[expr {[llength $errors] ? ", [lindex $errors 0]" : ""}]"
        }
    }
    if {[llength $problems]} {
        foreach text [lrange $problems 1 end] {
            puts "  $text"
        }
        puts "views_top: FAIL [llength $problems] problems, the first: [lindex $problems 0]"
        exit 1
    }
    puts "views_top: PASS"
    exit 0
}

# ===========================================================================
# Kit and block views
# ===========================================================================

source [input_file [file join $tech_dir kit.tcl]]
set_thread_count [setting THREADS 4]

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

set block_lef [input_file [file join $views_dir $block.lef]]
set block_sdc [input_file [file join $views_dir $block.func.sdc]]
set cell_lef  [input_file [file join $tech_dir [file tail $tech(cell_lef_run)]]]
set port_buffer  [lindex [read_list [file join $tech_dir port_buffer.txt]] 0]
set clock_buffer [lindex [read_list [file join $tech_dir cts_buffers.txt]] 0]
set tap_cell     [lindex [read_list [file join $tech_dir tap_cell.txt]] 0]

# Clocks of the func SDC, by port
set channel [open $block_sdc]
set sdc_text [read $channel]
close $channel
set clock_ports {}
foreach {match name port} [regexp -all -inline {create_clock -name (\S+) [^\n]*?\[get_ports \{?([^\]\}]+)\}?\]} $sdc_text] {
    dict set clock_ports $name $port
}
if {[dict size $clock_ports] == 0} {
    error "views_top.tcl: no clock in $block_sdc"
}

# ===========================================================================
# Trial top: netlist, floorplan, pins, buffers, grid and route
# ===========================================================================

if {$step eq "layout"} {
    file mkdir $work_dir
    read_lef [input_file $tech(tech_lef)]
    read_lef $cell_lef
    read_lef $block_lef
    read_liberty [input_file $tech(lib_slow)]
    read_liberty [input_file [file join $views_dir $block.slow.lib]]

    set db     [ord::get_db]
    set dbu    [[$db getTech] getDbUnitsPerMicron]
    set master [$db findMaster $block]
    if {$master eq "NULL"} {
        error "views_top.tcl: the abstract has no macro $block"
    }
    set block_w [expr {[$master getWidth] / double($dbu)}]
    set block_h [expr {[$master getHeight] / double($dbu)}]

    # Signal pins of the abstract, each on one edge
    set abstract_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
        if {[llength $boxes] != 1} {
            problem "pin [$mterm getName] has [llength $boxes] shapes, not one"
            continue
        }
        lassign [lindex $boxes 0] layer x0 y0 x1 y1
        if {$y1 == $block_h} {
            set edge north
        } elseif {$y0 == 0} {
            set edge south
        } elseif {$x0 == 0} {
            set edge west
        } elseif {$x1 == $block_w} {
            set edge east
        } else {
            problem "pin [$mterm getName] lies on no edge of the block"
            continue
        }
        dict set abstract_pins [$mterm getName] [list $edge $layer $x0 $y0 $x1 $y1]
    }

    # Ports of the timing model, which the abstract must match
    set model_pins {}
    foreach pin [get_lib_pins ${block}_slow/$block/*] {
        dict set model_pins [get_name $pin] [get_property $pin direction]
    }
    set ports {}
    dict for {name direction} $model_pins {
        if {[llength [dict filter $model_pins key "$name\\\[*"]]} {
            continue
        }
        dict set ports $name $direction
        if {![dict exists $abstract_pins $name]} {
            problem "port $name of the timing model has no pin in the abstract"
        }
    }
    dict for {name pin} $abstract_pins {
        if {![dict exists $ports $name]} {
            problem "pin $name of the abstract is no port of the timing model"
        }
    }
    emit ports [dict size $ports] abstract_pins [dict size $abstract_pins]

    # ---------------------------------------------------------------------
    # Netlist: a buffer between each top port and its block pin
    # ---------------------------------------------------------------------

    set buses {}
    dict for {name direction} $ports {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
    }
    set declarations {}
    set cells {}
    set block_connections {}
    dict for {base bits} $buses {
        set first [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]
        set direction [dict get $ports $first]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
        lappend declarations "  $direction $range$base;" "  wire $range${base}_block;"
        lappend block_connections ".$base\(${base}_block\)"
        foreach bit [expr {[llength $bits] ? $bits : {{}}}] {
            set index [expr {$bit eq "" ? "" : "\[$bit\]"}]
            set cell [expr {$base in [dict values $clock_ports] ? $clock_buffer : $port_buffer}]
            set instance u_port_$base[expr {$bit eq "" ? "" : "_$bit"}]
            if {$direction eq "input"} {
                lappend cells "  $cell $instance (.A($base$index), .X(${base}_block$index));"
            } else {
                lappend cells "  $cell $instance (.A(${base}_block$index), .X($base$index));"
            }
        }
    }
    set netlist [file join $work_dir $top.v]
    set channel [open $netlist w]
    puts $channel "module $top ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel [join $cells "\n"]
    puts $channel "  $block u_block ([join $block_connections {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $netlist
    link_design $top
    set dbblock [ord::get_db_block]
    set block_inst [$dbblock findInst u_block]

    # ---------------------------------------------------------------------
    # Floorplan
    # ---------------------------------------------------------------------

    # A margin of 31.28 um is two steps of 15.64 um, the least common
    # multiple of the met2 and met3 pitches, so the block's edge pins stay
    # on the top's tracks. It holds the port buffers in rows wider than the
    # tap distance, and the met5 feeds.
    set margin 31.28
    set halo   5.0
    set die_w  [expr {$block_w + 2 * $margin}]
    set die_h  [expr {$block_h + 2 * $margin}]
    initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
        -core_area [list 4.6 5.44 [expr {$die_w - 4.6}] [expr {$die_h - 5.44}]] -site $tech(site)
    source [file join $tech_dir make_tracks.tcl]

    place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
    $block_inst setPlacementStatus FIRM
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBox_create $block_inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $halo -halo_width_y $halo
    emit die $die_w $die_h margin $margin

    # Top pins facing the block's pins, of the same layer and size
    dict for {name pin} $abstract_pins {
        if {![dict exists $ports $name]} {
            continue
        }
        lassign $pin edge layer x0 y0 x1 y1
        # Half of each side on the 5 nm grid, so that the shape stays on it
        set width  [expr {ceil(($x1 - $x0) * 100 - 1e-6) / 100}]
        set height [expr {ceil(($y1 - $y0) * 100 - 1e-6) / 100}]
        switch -- $edge {
            north { set location [list [expr {$margin + ($x0 + $x1) / 2}] [expr {$die_h - $height / 2}]] }
            south { set location [list [expr {$margin + ($x0 + $x1) / 2}] [expr {$height / 2}]] }
            west  { set location [list [expr {$width / 2}] [expr {$margin + ($y0 + $y1) / 2}]] }
            east  { set location [list [expr {$die_w - $width / 2}] [expr {$margin + ($y0 + $y1) / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    }

    # Buffers start halfway between port and block pin; the legalizer
    # moves them onto the margin's rows.
    foreach inst [$dbblock getInsts] {
        if {![string match u_port_* [$inst getName]]} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $block_inst} {
                    set box [$other getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
        if {[llength $points] != 2} {
            problem "buffer [$inst getName] joins [llength $points] port and block pins, not two"
            continue
        }
        lassign $points first second
        $inst setLocation [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
            [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    check_placement
    set counts {}
    foreach inst [$dbblock getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    emit cells {*}$counts

    # ---------------------------------------------------------------------
    # Supplies
    # ---------------------------------------------------------------------

    add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
    add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
    add_global_connection -net VDD -inst_pattern {^u_block$} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {^u_block$} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -power VDD -ground VSS

    # met5 straps of the top on the block's 27.2 um strap pitch, so that each
    # one ends at a strap of the block; met4 straps in the margins feed the
    # rails of the buffer rows. The centre lines of the block's first VSS
    # and VDD straps lie 27.2 um and 40.8 um above its lower edge. The
    # grid's offset is that of a strap's centre line from the core's lower
    # edge.
    set strap_pitch 27.2
    set strap_width 4.8
    set first_vss   [expr {$margin + 27.2 - 5.44}]
    set offset      [expr {$first_vss - floor($first_vss / $strap_pitch) * $strap_pitch}]
    define_pdn_grid -name top -pins met5
    add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
    add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.6 -offset 6.9
    add_pdn_stripe -grid top -layer met5 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch \
        -offset $offset -starts_with GROUND -extend_to_boundary
    add_pdn_connect -grid top -layers {met1 met4}
    add_pdn_connect -grid top -layers {met4 met5}
    pdngen

    # The grid stops its met5 straps short of the block, whose abstract
    # closes met5 over the whole outline. Each strap that faces a met5 supply
    # pin of the block's abstract (the integration notes give them: one at
    # each end of every strap, 4.8 um wide) is carried 4 um into the block
    # at its west and east ends, over that pin. The pins are read from the
    # abstract, so the count follows the outline; every pin needs one feed.
    set block_box [$block_inst getBBox]
    set pin_depth [expr {round(4.0 * $dbu)}]
    set reach     [expr {round(($halo + 2.0) * $dbu)}]
    set overlap   [expr {round(0.1 * $dbu)}]
    set met5      [[$db getTech] findLayer met5]
    set transform [$block_inst getTransform]
    foreach net_name {VDD VSS} {
        set strap_ends {}
        set pin_count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] ne $net_name} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "met5"} {
                        continue
                    }
                    set rect [$box getBox]
                    $transform apply $rect
                    dict set strap_ends [$rect yMin] 1
                    incr pin_count
                }
            }
        }
        if {$pin_count == 0} {
            problem "the abstract has no met5 pin of $net_name"
        }
        set net [$dbblock findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        set feeds 0
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" ||
                    ![dict exists $strap_ends [$box yMin]] || [$box yMax] - [$box yMin] != round($strap_width * $dbu)} {
                    continue
                }
                if {[$box xMax] <= [$block_box xMin] && [$box xMax] >= [$block_box xMin] - $reach} {
                    odb::dbSBox_create $swire $met5 [expr {[$box xMax] - $overlap}] [$box yMin] \
                        [expr {[$block_box xMin] + $pin_depth}] [$box yMax] STRIPE
                    incr feeds
                }
                if {[$box xMin] >= [$block_box xMax] && [$box xMin] <= [$block_box xMax] + $reach} {
                    odb::dbSBox_create $swire $met5 [expr {[$block_box xMax] - $pin_depth}] [$box yMin] \
                        [expr {[$box xMin] + $overlap}] [$box yMax] STRIPE
                    incr feeds
                }
            }
        }
        emit feeds $net_name $feeds pins $pin_count
        if {$feeds != $pin_count} {
            problem "$feeds met5 feeds of $net_name reach the block, against $pin_count met5 pins"
        }
    }

    # Every supply pin of the block must lie wholly inside a met5 shape of
    # the top's own net.
    foreach net_name {VDD VSS} {
        set net [$dbblock findNet $net_name]
        set shapes {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set pins 0
        set reached 0
        set transform [$block_inst getTransform]
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] ne $net_name} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    incr pins
                    set rect [$box getBox]
                    $transform apply $rect
                    set layer [[$box getTechLayer] getName]
                    set hit 0
                    foreach shape $shapes {
                        lassign $shape x0 y0 x1 y1
                        if {$layer eq "met5" && $x0 <= [$rect xMin] && $y0 <= [$rect yMin] &&
                            $x1 >= [$rect xMax] && $y1 >= [$rect yMax]} {
                            set hit 1
                            break
                        }
                    }
                    emit block_supply_pin $net_name [format "%.3f %.3f %.3f %.3f" \
                        [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
                        [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
                    if {$hit} {
                        incr reached
                    } else {
                        problem [format "%s pin of the block on %s at (%.2f, %.2f) is not under a met5 shape of the top" \
                            $net_name $layer [expr {([$rect xMin] - $margin * $dbu) / double($dbu)}] \
                            [expr {([$rect yMin] - $margin * $dbu) / double($dbu)}]]
                    }
                }
            }
        }
        emit supply_pins $net_name $pins reached $reached
        dict set supply_reached $net_name "$reached/$pins"
        if {$pins == 0} {
            problem "the abstract has no $net_name pin"
        }
    }

    # The router's own check of each supply net, from the top's met5 pins
    foreach net_name {VDD VSS} {
        set report [file join $work_dir grid_$net_name.rpt]
        file delete $report
        if {[catch {check_power_grid -net $net_name -error_file $report} message]} {
            problem "grid check of $net_name: $message"
        } elseif {[file exists $report] && [file size $report] > 0} {
            problem "grid check of $net_name wrote faults to $report"
        } else {
            emit grid_check $net_name ran
        }
    }

    # ---------------------------------------------------------------------
    # Route
    # ---------------------------------------------------------------------

    set_routing_layers -signal met1-met4
    global_route -guide_file [file join $work_dir route.guide]
    detailed_route -output_drc [file join $work_dir route_drc.rpt] -verbose 1
    set violations [detailed_route_num_drvs]
    emit violations $violations
    if {$violations != 0} {
        problem "the router left $violations violations"
    }

    # Nets without wire, and pins that no wire reaches
    set unrouted 0
    set signal_nets 0
    foreach net [$dbblock getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        incr signal_nets
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            problem "net [$net getName] has no wire"
        }
    }
    if {![design_is_routed -verbose]} {
        problem "the router reports the design as not routed"
    }
    set antenna [check_antennas]
    emit signal_nets $signal_nets unrouted $unrouted antenna_violations $antenna

    emit summary [format "die %.2f x %.2f um, %d nets, %d violations, %d unrouted,\
        block supply pins under the top's met5: VDD %s, VSS %s" $die_w $die_h $signal_nets $violations \
        $unrouted [dict get $supply_reached VDD] [dict get $supply_reached VSS]]
    write_db [file join $work_dir $top.odb]
    write_def [file join $work_dir $top.def]
}

# ===========================================================================
# Timing at one corner
# ===========================================================================

if {$step in $corners} {
    set corner $step
    set kit_lib  [dict get {slow lib_slow typical lib_typical fast lib_fast} $corner]
    set rules    [dict get {slow rcx_max typical rcx_nom fast rcx_min} $corner]
    set model    [input_file [file join $views_dir $block.$corner.lib]]
    read_db [input_file [file join $work_dir $top.odb]]
    read_liberty [input_file $tech($kit_lib)]
    read_liberty $model

    set spef [file join $work_dir $top.$corner.spef]
    extract_parasitics -ext_model_file [input_file $tech($rules)]
    write_spef $spef

    # Insertion delay of each clock inside the block: the middle of the
    # model's least and greatest clock tree path, rising, at the smallest
    # input slew of its table.
    set channel [open $model]
    set liberty [read $channel]
    close $channel
    set insertion {}
    dict for {clock port} $clock_ports {
        set start [string first "pin(\"$port\")" $liberty]
        if {$start < 0} {
            error "views_top.tcl: no pin $port in $model"
        }
        set depth 0
        set end [string first "\{" $liberty $start]
        for {set index $end} {$index < [string length $liberty]} {incr index} {
            set char [string index $liberty $index]
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}"} {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
        set group [string range $liberty $start $index]
        set paths {}
        foreach type {min max} {
            set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.eE]+)} $type]
            if {![regexp $pattern $group -> value]} {
                error "views_top.tcl: no ${type}_clock_tree_path on $port in $model"
            }
            lappend paths $value
        }
        dict set insertion $clock [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
        emit insertion $clock {*}$paths mean [dict get $insertion $clock]
    }

    # The func SDC at the top's ports. The budgets' reference pins lie
    # inside the block, so each budget is taken from the clock at the
    # block's clock pin, moved by the block's insertion delay. Exceptions
    # between the block's own pins and cells are inside its model.
    set commands {}
    set command ""
    foreach line [split $sdc_text "\n"] {
        append command $line "\n"
        if {[info complete $command] && ![string match {*\\} [string trimright $line]]} {
            set command [string trim [string map [list "\\\n" " "] $command]]
            if {$command ne "" && ![string match "#*" $command]} {
                lappend commands $command
            }
            set command ""
        }
    }
    set applied 0
    set skipped {}
    foreach command $commands {
        regexp {^(\S+)} $command -> verb
        switch -- $verb {
            current_design {
                dict incr skipped "$verb (the top's own design)"
            }
            create_clock - set_clock_uncertainty - set_propagated_clock - set_load - set_driving_cell -
            set_case_analysis - set_max_transition - set_max_capacitance - set_max_fanout {
                eval $command
                incr applied
            }
            set_timing_derate {
                if {[string match {*get_lib_cells*} $command]} {
                    dict incr skipped "$verb on the SRAM cells (inside the block)"
                } else {
                    eval $command
                    incr applied
                }
            }
            set_input_delay - set_output_delay {
                if {![regexp {^(set_\w+_delay) ([-0-9.eE]+) -clock \[get_clocks \{?([^\]\}]+)\}?\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
                        $command -> verb value clock middle rest]} {
                    problem "SDC command not understood: [string range $command 0 120]"
                    continue
                }
                # The insertion delay is added to an input delay and taken
                # from an output delay.
                set sign  [expr {$verb eq "set_input_delay" ? 1 : -1}]
                set delay [expr {$value + $sign * [dict get $insertion $clock]}]
                eval "$verb $delay -clock \[get_clocks $clock\] $middle -reference_pin \[get_pins u_block/[dict get $clock_ports $clock]\] $rest"
                incr applied
            }
            set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
                if {[regexp {get_(pins|cells)} $command]} {
                    dict incr skipped "$verb on the block's pins or cells (in its model)"
                } else {
                    eval $command
                    incr applied
                }
            }
            default {
                problem "SDC command not handled: [string range $command 0 120]"
            }
        }
    }
    emit sdc applied $applied
    dict for {reason count} $skipped {
        emit sdc skipped $count $reason
    }

    read_spef $spef
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    emit worst setup $setup hold $hold
    report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > [file join $work_dir timing_$corner.rpt]

    # Unconstrained endpoints. Two kinds follow from the model and the SDC
    # and are listed, not counted as faults: a top output whose block pin has
    # no arc in the model (scan_out, held at 0 in the func mode), and a
    # block pin that has a setup path but whose hold the SDC cuts (the
    # resets, which the block checks as recovery and removal).
    with_output_to_variable endpoints {check_setup -verbose -unconstrained_endpoints}
    set unconstrained 0
    set explained 0
    foreach line [split $endpoints "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
            continue
        }
        incr unconstrained
        set reason ""
        if {[string match u_block/* $endpoint]} {
            if {[llength [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1]]} {
                set reason "setup timed, hold cut by the SDC"
            }
        } elseif {[llength [get_ports -quiet $endpoint]] && [llength [get_pins -quiet u_block/$endpoint]]} {
            if {[llength [join [get_timing_edges -to [get_pins u_block/$endpoint]]]] == 0} {
                set reason "no arc in the model"
            }
        }
        if {$reason eq ""} {
            problem "$corner: unconstrained endpoint $endpoint"
        } else {
            incr explained
            emit unconstrained $endpoint $reason
        }
    }
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $endpoints -> count]} {
        if {$count != $unconstrained} {
            problem "$corner: check_setup counts $count unconstrained endpoints, $unconstrained listed"
        }
    } elseif {$unconstrained != 0 || ![regexp {^\s*$} $endpoints]} {
        problem "$corner: check_setup output not understood: [string range [string trim $endpoints] 0 120]"
    }
    emit unconstrained_endpoints $unconstrained explained $explained

    # Setup at the slow corner, hold at the slow and fast corners, as the
    # block was signed off; the typical corner is reported only.
    if {$corner eq "slow" && $setup < 0} {
        problem "$corner: worst setup slack $setup ns"
    }
    if {$corner in {slow fast} && $hold < 0} {
        problem "$corner: worst hold slack $hold ns"
    }

    # Every port: worst slack each way and the delay between the top's port
    # and the block's pin; each clock's arrival at the block's clock pin
    dict for {clock port} $clock_ports {
        set pin [get_pins u_block/$port]
        emit clock_pin $clock late [format "%.4f" [get_property $pin arrival_max_rise]] \
            early [format "%.4f" [get_property $pin arrival_min_rise]]
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in [dict values $clock_ports]} {
            continue
        }
        set input [expr {[get_property $port direction] eq "input"}]
        set side  [expr {$input ? "-from" : "-to"}]
        foreach delay {max min} {
            set path [lindex [find_timing_paths $side $port -path_delay $delay -group_path_count 1] 0]
            if {$path eq ""} {
                emit port $name $delay none
                continue
            }
            set port_time ""
            set pin_time  ""
            foreach point [get_property $path points] {
                set pin_name [get_full_name [get_property $point pin]]
                if {$pin_name eq $name} {
                    set port_time [get_property $point arrival]
                } elseif {$pin_name eq "u_block/$name"} {
                    set pin_time [get_property $point arrival]
                }
            }
            if {$port_time eq "" || $pin_time eq ""} {
                problem "$corner: path of $name does not pass its block pin"
                continue
            }
            set top_delay [expr {abs($pin_time - $port_time)}]
            emit port $name $delay [format "%.4f" [get_property $path slack]] top_delay [format "%.4f" $top_delay]
        }
    }
    emit summary [format "worst setup %.3f ns, hold %.3f ns, %d unconstrained endpoints (%d from the model and SDC)" \
        $setup $hold $unconstrained $explained]
}

emit done $step
