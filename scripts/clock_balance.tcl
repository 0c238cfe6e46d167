# ===========================================================================
# clock_balance.tcl  gated against always-on clock branches, one corner
# ===========================================================================

# Every register is held to the sign-off's window for port registers: its
# clock arrival lies within 2% of the period or 300 ps of the mean over the
# clock's registers, whichever is wider, and an SRAM's within 3% or 500 ps.
# Port budgets count from that mean, and the ports are served by both kinds
# of branch (host link always on, combiner gated), so the whole tree, not
# only the port registers, must sit in the window.
set flop_share   0.02
set flop_floor   0.300
set macro_share  0.03
set macro_floor  0.500

# Unbuffered clock nets wider than this mean that no tree was built.
set tree_fanout_limit 100

set failures {}
proc fail {text} {
    lappend ::failures $text
}

proc finish {} {
    if {[llength $::failures]} {
        puts "corner $::corner: FAIL [lindex $::failures 0]"
        exit 1
    }
    puts "corner $::corner: PASS"
    exit 0
}

# ---------------------------------------------------------------------------
# Design and corner
# ---------------------------------------------------------------------------

set corner [expr {[info exists env(CHECK_CORNER)] ? $env(CHECK_CORNER) : "slow"}]
if {[catch {
    uplevel #0 [list source [file join [file dirname [info script]] check_setup.tcl]]
    set rc_rules [corner_rules $corner]
    read_corner $corner
    read_layout [setting CHECK_DEF ""]
    read_sdc [setting CHECK_SDC $sdc_file]
    set_propagated_clock [all_clocks]
} message]} {
    fail "the design could not be loaded: $message"
    finish
}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# A routed database is extracted with the kit's rules for the corner; a
# placed one with a tree gets the flow's per-layer estimate.
if {[is_routed $block]} {
    extract_for_timing $corner [file join [setting CHECK_WORK build/checks/clock_balance] $corner.spef]
    puts "parasitics extracted with [file tail $rc_rules]"
} else {
    load_wire_values placement
    estimate_parasitics -placement
    puts "parasitics estimated from [file tail $placement_rc_tcl] (placed database, no wires)"
}

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

# A register's branch is the first cell above its clock pin that is neither
# a buffer nor an inverter (a clock gate), or the clock port itself.
set passing_masters [dict create]
proc passes_clock {master_name} {
    if {![dict exists $::passing_masters $master_name]} {
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        set passes [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
        dict set ::passing_masters $master_name $passes
    }
    dict get $::passing_masters $master_name
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return [list none ""]
}

# Branch of each clock net, with the count of tree cells on the way
set net_branch [dict create]
proc branch_of {net} {
    set name [$net getName]
    if {[dict exists $::net_branch $name]} {
        return [dict get $::net_branch $name]
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
        set result [list "always-on" 0]
    } elseif {$kind eq "none"} {
        set result [list "undriven [$net getName]" 0]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[passes_clock $master]} {
            set upstream ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set upstream [$iterm getNet]
                }
            }
            if {$upstream eq ""} {
                set result [list "undriven [$inst getName]" 0]
            } else {
                lassign [branch_of $upstream] branch cells
                set result [list $branch [expr {$cells + 1}]]
            }
        } else {
            set result [list "[plain_name [$inst getName]] ($master)" 0]
        }
    }
    dict set ::net_branch $name $result
    return $result
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Late rising arrival at each clock pin, with the SDC's derates, is its
# insertion delay from the clock port. The database keeps escaped names, as
# the timer does, so its instance names serve as patterns unchanged.
set candidates [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend candidates $pin
            }
        }
    }
}
set sinks {}
set seen [dict create]
set unclocked {}
foreach pin $candidates {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    if {![llength [get_property $pin clocks]]} {
        lappend unclocked $name
        continue
    }
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macro" : "flop"}]
    lappend sinks [list $pin $kind]
}
if {[llength $unclocked]} {
    puts "[llength $unclocked] clock pins reached by no clock (tied), such as [lindex $unclocked 0]"
}
if {![llength $sinks]} {
    fail "no register clock pins"
    finish
}

# Per clock: sinks by branch, and the unbuffered nets that reach them
set arrivals [dict create]
set tree_cells [dict create]
set wide_nets [dict create]
foreach sink $sinks {
    lassign $sink pin kind
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] has [llength $clocks] clocks"
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [branch_of $net] branch cells
    dict incr tree_cells $clock $cells
    set fanout [llength [$net getITerms]]
    if {$fanout > $tree_fanout_limit} {
        dict set wide_nets [$net getName] $fanout
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no arrival at [get_full_name $pin]"
        continue
    }
    dict lappend arrivals $clock [list $branch $kind $arrival [get_full_name $pin]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc stats {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set sorted [lsort -real $values]
    list [expr {$total / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]
}

dict for {net fanout} $wide_nets {
    fail "no clock tree: net $net drives $fanout pins unbuffered"
}

dict for {clock entries} $arrivals {
    set period [get_property [get_clocks $clock] period]
    set flop_window [expr {max($flop_share * $period, $flop_floor)}]
    set macro_window [expr {max($macro_share * $period, $macro_floor)}]
    if {[dict get $tree_cells $clock] == 0} {
        fail "no clock tree on $clock: no buffer between the port and any register"
    }

    set flop_arrivals {}
    set by_branch [dict create]
    foreach entry $entries {
        lassign $entry branch kind arrival
        dict lappend by_branch $branch $arrival
        if {$kind eq "flop"} {
            lappend flop_arrivals $arrival
        }
    }
    if {![llength $flop_arrivals]} {
        fail "$clock reaches no flip-flop"
        continue
    }
    lassign [stats $flop_arrivals] mean
    set reference [expr {[dict exists $by_branch always-on] ? [lindex [stats [dict get $by_branch always-on]] 0] : $mean}]

    # One line for each branch, always-on first
    set branches [lsort [dict keys $by_branch]]
    if {"always-on" in $branches} {
        set branches [concat always-on [lsearch -all -inline -not -exact $branches always-on]]
    }
    foreach branch $branches {
        lassign [stats [dict get $by_branch $branch]] branch_mean low high
        puts [format "%-10s %-4s %-60s %6d sinks  insertion %6.3f ns (%6.3f to %6.3f)  skew %6.3f  to always-on %+6.3f"             $clock $corner $branch [llength [dict get $by_branch $branch]] $branch_mean $low $high             [expr {$high - $low}] [expr {$branch_mean - $reference}]]
    }

    # Worst sink of each kind against the mean
    foreach kind {flop macro} window [list $flop_window $macro_window] {
        set worst -1.0
        set worst_entry ""
        set count 0
        foreach entry $entries {
            lassign $entry branch entry_kind arrival name
            if {$entry_kind ne $kind} {
                continue
            }
            incr count
            set offset [expr {abs($arrival - $mean)}]
            if {$offset > $worst} {
                set worst $offset
                set worst_entry $entry
            }
        }
        if {$count == 0} {
            continue
        }
        lassign $worst_entry branch entry_kind arrival name
        set passed [expr {$worst <= $window}]
        puts [format "%-10s %-4s %-60s %6d sinks  mean %6.3f ns  worst %6.3f from it, window %5.3f  %s  (%s, %s)"             $clock $corner "all ${kind}s" $count $mean $worst $window [expr {$passed ? "PASS" : "FAIL"}] $name $branch]
        if {!$passed} {
            fail [format "%s %s at %s is %.3f ns from the mean, window %.3f" $clock $kind $name $worst $window]
        }
    }
}

finish
