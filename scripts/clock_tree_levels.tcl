# ===========================================================================
# clock_tree_levels.tcl  the clk tree read stage by stage and level by level
# ===========================================================================

# Reads a layout (a routed database is extracted with the corner's rules, a
# placed one with a tree gets the flow's estimate), walks every register's
# clock path from the clk port and reports:
#   - per stage (trunk, root gate, upper tree, local gate, leaf tree): the
#     cells on a path, the delay at the corner, and the distinct cells
#   - per level from the port: distinct cells, their masters, mean fanout,
#     mean and largest wire length of the nets they drive, mean delay
#   - per root branch: registers, depth and mean arrival
# A report, not a check: it prints figures and ends with "levels: DONE", or
# "levels: FAIL reason" where the layout could not be read.

set corner [expr {[info exists env(CHECK_CORNER)] ? $env(CHECK_CORNER) : "slow"}]
set clock_name [expr {[info exists env(CHECK_CLOCK)] ? $env(CHECK_CLOCK) : "clk"}]
proc fail {text} {
    puts "levels: FAIL $text"
    exit 1
}
if {[catch {
    uplevel #0 [list source [file join [file dirname [info script]] check_setup.tcl]]
    read_corner $corner
    read_layout [setting CHECK_DEF ""]
    read_sdc [setting CHECK_SDC $sdc_file]
    set_propagated_clock [all_clocks]
} message]} {
    fail "the design could not be loaded: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set work  [setting CHECK_WORK build/checks/clock_tree_levels]
if {[is_routed $block]} {
    extract_for_timing $corner [file join $work $corner.spef]
    puts "parasitics extracted with [file tail [corner_rules $corner]]"
} else {
    load_wire_values placement
    estimate_parasitics -placement
    puts "parasitics estimated (placed database, no wires)"
}

set root_pattern {^(g_finger_gate\\?\[\d+\\?\]\.u_gate|u_[a-z]+_gate)\.u_cell$}

# ---------------------------------------------------------------------------
# Nets: driver, fanout and wire length
# ---------------------------------------------------------------------------

# Wire length of a net: its routed wire where it has one, else the half
# perimeter of its pins' box.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / double($::dbu)}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc pin_arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        return ""
    }
    return $value
}

# Clock path above a net, port first: a list of {instance master kind
# output_pin net} for every cell on the way.
set path_above [dict create]
proc path_of {net} {
    set name [$net getName]
    if {[dict exists $::path_above $name]} {
        return [dict get $::path_above $name]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set result {}
    } else {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__sdlclkp_} $master]} {
            set kind [expr {[regexp $::root_pattern [$inst getName]] ? "root" : "local"}]
            set input [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)_|__clkdlybuf} $master]} {
            set kind buffer
            set input [$inst findITerm A]
        } else {
            set kind other
            set input ""
        }
        set above {}
        if {$input ne "" && [$input getNet] ne "NULL"} {
            set above [path_of [$input getNet]]
        }
        set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
        set result [concat $above [list [list $inst $master $kind $pin_name $net]]]
    }
    dict set ::path_above $name $result
    return $result
}

# ---------------------------------------------------------------------------
# Register paths
# ---------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
        continue
    }
    lappend sinks $pin
}
if {![llength $sinks]} {
    fail "no register of $clock_name"
}

set stages {trunk root upper local leaf always_on}
foreach stage $stages {
    set stage_cells($stage) {}
    set stage_delay($stage) {}
    set stage_depth($stage) {}
    set stage_seen($stage) [dict create]
}
set level_seen [dict create]
set branches [dict create]
set register_arrivals {}
set depths {}
set missing 0
set pin_delay [dict create]

foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set path [path_of [$iterm getNet]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        incr missing
        continue
    }
    lappend register_arrivals $arrival
    lappend depths [llength $path]

    # Stage of each cell on the path
    set stage trunk
    set branch "always-on"
    set previous_time 0.0
    foreach stage_name $stages {
        set count($stage_name) 0
        set delay($stage_name) 0.0
    }
    set level 0
    foreach cell $path {
        lassign $cell inst master kind pin_name net
        switch -- $kind {
            root  { set stage root; set branch [plain_name [$inst getName]] }
            local { set stage local }
            default {
                if {$stage eq "root"} {
                    set stage upper
                } elseif {$stage eq "local"} {
                    set stage leaf
                }
            }
        }
        if {![dict exists $pin_delay $pin_name]} {
            dict set pin_delay $pin_name [pin_arrival $pin_name]
        }
        set time [dict get $pin_delay $pin_name]
        if {$time eq ""} {
            set time $previous_time
        }
        incr count($stage)
        set delay($stage) [expr {$delay($stage) + $time - $previous_time}]
        set previous_time $time
        set key [$inst getName]
        if {![dict exists $stage_seen($stage) $key]} {
            dict set stage_seen($stage) $key 1
        }
        if {![dict exists $level_seen "$level $key"]} {
            dict set level_seen "$level $key" [list $master [sink_count $net] [wire_length $net] $time]
        }
        incr level
    }
    # A path with no root gate is the always-on branch.
    if {$branch eq "always-on"} {
        set count(always_on) $count(trunk)
        set delay(always_on) $delay(trunk)
        set count(trunk) 0
        set delay(trunk) 0.0
        if {$stage eq "trunk"} {
            set stage always_on
        }
    }
    # The last wire, from the last cell to the register pin
    set delay($stage) [expr {$delay($stage) + $arrival - $previous_time}]
    # Each stage's figures count over the registers whose path has it.
    set gated [expr {$count(local) > 0}]
    foreach stage_name $stages {
        switch -- $stage_name {
            always_on { set has [expr {$branch eq "always-on"}] }
            local - leaf { set has $gated }
            default { set has [expr {$branch ne "always-on"}] }
        }
        if {$has} {
            lappend stage_depth($stage_name) $count($stage_name)
            lappend stage_delay($stage_name) $delay($stage_name)
        }
    }
    dict lappend branches $branch [list $arrival [llength $path]]
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc largest {values} {
    if {![llength $values]} {
        return 0
    }
    tcl::mathfunc::max {*}$values
}
proc smallest {values} {
    if {![llength $values]} {
        return 0
    }
    tcl::mathfunc::min {*}$values
}

puts [format "corner %s: %d registers of %s, %d without an arrival" $corner [llength $sinks] $clock_name $missing]
puts [format "arrival mean %.3f ns, range %.3f - %.3f ns; cells from the pin %d - %d, mean %.2f" \
    [mean $register_arrivals] [smallest $register_arrivals] [largest $register_arrivals] \
    [smallest $depths] [largest $depths] [mean $depths]]

puts ""
puts "stage      cells_on_path(min/mean/max)   delay_ns(mean/max)   distinct_cells"
foreach stage $stages {
    puts [format "%-10s %3d / %5.2f / %3d              %6.3f / %6.3f      %d" $stage \
        [smallest $stage_depth($stage)] [mean $stage_depth($stage)] [largest $stage_depth($stage)] \
        [mean $stage_delay($stage)] [largest $stage_delay($stage)] [dict size $stage_seen($stage)]]
}

puts ""
puts "level  cells  fanout(mean/max)  wire_um(mean/max)  arrival_out_ns(mean)  masters"
set by_level [dict create]
dict for {key values} $level_seen {
    lassign $key level name
    dict lappend by_level $level $values
}
foreach level [lsort -integer [dict keys $by_level]] {
    set rows [dict get $by_level $level]
    set fanouts {}
    set wires {}
    set times {}
    set masters [dict create]
    foreach row $rows {
        lassign $row master fanout wire time
        lappend fanouts $fanout
        lappend wires $wire
        if {$time ne ""} {
            lappend times $time
        }
        regsub {^sky130_fd_sc_hd__} $master {} short
        dict incr masters $short
    }
    set master_text {}
    foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
        lappend master_text "$name:$number"
    }
    puts [format "%5d  %5d  %6.2f / %4d     %7.1f / %6.1f   %7.3f               %s" $level [llength $rows] \
        [mean $fanouts] [largest $fanouts] [mean $wires] [largest $wires] [mean $times] \
        [join [lrange $master_text 0 5] " "]]
}

puts ""
puts "branch                                   registers  depth(min-max)  arrival_ns(mean/max)"
foreach branch [lsort [dict keys $branches]] {
    set rows [dict get $branches $branch]
    set times [lmap row $rows {lindex $row 0}]
    set levels [lmap row $rows {lindex $row 1}]
    puts [format "%-40s %6d     %3d - %3d       %6.3f / %6.3f" $branch [llength $rows] \
        [smallest $levels] [largest $levels] [mean $times] [largest $times]]
}
# Registers outside the clock balance window (0.3 ns about the mean), by
# branch and by kind of their last gate
set mean_arrival [mean $register_arrivals]
set outside [dict create]
foreach pin $sinks {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value - $mean_arrival) <= 0.3} {
        continue
    }
    set path [path_of [[sta::sta_to_db_pin $pin] getNet]]
    set root "always-on"
    set local "ungated"
    foreach cell $path {
        lassign $cell inst master kind
        if {$kind eq "root"} {
            set root [plain_name [$inst getName]]
        } elseif {$kind eq "local"} {
            set local "gated"
        }
    }
    set side [expr {$value < $mean_arrival ? "early" : "late"}]
    set kind [expr {[regexp {lockup} [get_full_name $pin]] ? "lockup" : $local}]
    dict incr outside "$side $root $kind"
}
puts ""
puts "outside 0.3 ns of the mean: [tcl::mathop::+ 0 {*}[dict values $outside]] registers"
foreach key [lsort [dict keys $outside]] {
    puts [format "  %-6s %-40s %-8s %6d" {*}$key [dict get $outside $key]]
}

# The latest register's path and the earliest, cell by cell
proc print_path {title pin} {
    set iterm [sta::sta_to_db_pin $pin]
    puts ""
    puts "$title: [get_full_name $pin], arrival [format %.3f [get_property $pin arrival_max_rise]] ns"
    foreach cell [path_of [$iterm getNet]] {
        lassign $cell inst master kind pin_name net
        regsub {^sky130_fd_sc_hd__} $master {} short
        set time [dict get $::pin_delay $pin_name]
        lassign [$inst getLocation] x y
        puts [format "  %-7s %-12s %7.3f ns  fanout %3d  wire %6.1f um  at %6.0f %6.0f  %s" $kind $short \
            [expr {$time eq "" ? -1 : $time}] [sink_count $net] [wire_length $net] \
            [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [plain_name [$inst getName]]]
    }
}
set ordered [lsort -real -index 1 [lmap pin $sinks {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { continue }
    list $pin $value
}]]
print_path "latest register" [lindex $ordered end 0]
print_path "median register" [lindex $ordered [expr {[llength $ordered] / 2}] 0]
print_path "earliest register" [lindex $ordered 0 0]
puts "levels: DONE"
