# ===========================================================================
# idle_power.tcl  DRX-idle standard-cell power against full load
# ===========================================================================

# The specification's limit: standard-cell power in DRX idle at most 15% of
# full load. The SRAMs are left out of both figures.
set ratio_limit 0.15

# Share of the netlist's register outputs that RTL activity must reach, and
# of the layout's pins that netlist activity must reach, before the figures
# mean anything.
set register_coverage_min 0.90
set pin_coverage_min      0.95

# The clock's transitions in the activity file must match the window's cycles.
set clock_tolerance 0.02

set key idle_power
set failures {}
proc fail {text} {
    lappend ::failures $text
}

proc finish {} {
    if {[llength $::failures]} {
        puts "$::key: FAIL [lindex $::failures 0]"
        exit 1
    }
    puts "$::key: PASS"
    exit 0
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# POWER_DEF (the final layout) is read with extracted parasitics; otherwise
# POWER_NETLIST (the synthesized netlist) is read without wires, and the
# activity comes from the RTL and is mapped onto it by net name.
if {[catch {
    uplevel #0 [list source [file join [file dirname [info script]] check_setup.tcl]]
    # The router's Tcl starts with an empty auto_path, so make passes tcllib's folder.
    if {[info exists ::env(TCLLIBPATH)]} { lappend ::auto_path {*}$::env(TCLLIBPATH) }
    package require json
    set def_path [setting POWER_DEF ""]
    set netlist_path [setting POWER_NETLIST ""]
    read_corner typical
    if {$def_path ne ""} {
        set source final
        read_layout $def_path
    } elseif {$netlist_path ne "" && [file exists $netlist_path]} {
        set source synthesized
        foreach lef [concat [list $tech(tech_lef) $tech(cell_lef)] $macro_lefs] {
            read_lef $lef
        }
        read_verilog $netlist_path
        link_design $design_name
    } else {
        error "no design: set POWER_DEF to the final DEF or POWER_NETLIST to the synthesized netlist"
    }
    read_sdc [setting POWER_SDC $sdc_file]
    set_propagated_clock [all_clocks]
} message]} {
    fail "the design could not be loaded: $message"
    finish
}

if {$source eq "final"} {
    extract_for_timing typical [file join [setting POWER_DIR build/checks/idle_power] typical.spef]
    puts "design       final layout [file tail $def_path], extracted with [file tail [corner_rules typical]], typical corner"
} else {
    puts "design       synthesized netlist [file tail $netlist_path] with RTL activity, no wires, typical corner"
}

# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

# The simulation log gives the window, which the activity file's own
# duration does not: the dump starts at the window but counts from time 0.
proc read_window {log_path} {
    if {![file exists $log_path]} {
        error "no simulation log $log_path"
    }
    set channel [open $log_path]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp {^BENCH FAIL} $line]} {
            error "the testbench failed in the run: $line"
        }
        if {[regexp {^WINDOW ERROR (.*)$} $line -> reason]} {
            error $reason
        }
        if {[regexp {^WINDOW OPEN (\S+) at (\d+) ps} $line -> kind start]} {
            set opened $start
        }
        if {[regexp {^WINDOW END (\S+) at (\d+) ps, (\d+) cycles} $line -> kind stop cycles]} {
            set closed $stop
        }
        if {[regexp {^EXIT (\d+)$} $line -> status]} {
            set exit_status $status
        }
    }
    if {![info exists exit_status]} {
        error "the simulation in $log_path did not end"
    }
    if {$exit_status == 124} {
        error "the simulation in $log_path timed out"
    }
    if {$exit_status != 0} {
        error "the simulation in $log_path exited with status $exit_status"
    }
    if {![info exists opened] || ![info exists closed]} {
        error "no window in $log_path"
    }
    if {$closed <= $opened} {
        error "empty window in $log_path"
    }
    list $opened $closed $cycles
}

# A copy of the activity file with the window's duration
proc window_activity {saif_path duration_ps out_path} {
    if {![file exists $saif_path]} {
        error "no activity file $saif_path"
    }
    set input [open $saif_path]
    set output [open $out_path w]
    set patched 0
    while {[gets $input line] >= 0} {
        if {!$patched && [regexp {^\(TIMESCALE (\S+)\)} $line -> scale]} {
            if {$scale ne "1ps"} {
                error "activity file timescale $scale, 1ps expected"
            }
        }
        if {!$patched && [regexp {^\(DURATION \d+\)} $line]} {
            set line "(DURATION $duration_ps)"
            set patched 1
            puts $output $line
            fcopy $input $output
            break
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$patched} {
        error "no DURATION in $saif_path"
    }
}

# ---------------------------------------------------------------------------
# Activity files
# ---------------------------------------------------------------------------

# Nets by the names they have in the RTL, which the netlist keeps
proc net_table {} {
    set table [dict create]
    foreach net [get_nets *] {
        dict set table [get_full_name $net] $net
    }
    return $table
}

# The activity file's nets under the design, each as {path T1 TC}. Every
# line must be understood.
proc read_activity {path scope} {
    set channel [open $path]
    set stack {}
    set nets {}
    set header 1
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$header} {
            if {[regexp {^\(INSTANCE } $line]} {
                set header 0
            } else {
                continue
            }
        }
        if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend stack [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            lappend stack ""
        } elseif {$line eq ")"} {
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)$} $line -> name high unknown toggles]} {
            set instances [lsearch -all -inline -not -exact $stack ""]
            if {[lrange $instances 0 [llength $scope]-1] eq $scope} {
                set below [lrange $instances [llength $scope] end]
                lappend below [string map {\\ {}} $name]
                lappend nets [list [join $below .] $high $toggles $unknown]
            }
        } elseif {$line ne ""} {
            close $channel
            error "unparsed activity line: $line"
        }
    }
    close $channel
    if {[llength $stack]} {
        error "activity file $path ends inside a scope"
    }
    return $nets
}

# RTL activity onto the netlist: every pin of the net of the same name gets
# it. The loads are set too, because a gated clock's register pins would
# otherwise take the full clock's activity.
proc map_activity {nets duration_ps table} {
    set seconds [expr {$duration_ps * 1e-12}]
    set mapped 0
    foreach entry $nets {
        lassign $entry name high toggles
        if {![dict exists $table $name]} {
            continue
        }
        set net [dict get $table $name]
        set pins [get_pins -quiet -of_objects $net]
        foreach port [get_ports -quiet -of_objects $net] {
            set port_pin [sta::get_port_pin $port]
            if {[sta::is_clock_src $port_pin]} {
                set pins {}
                break
            }
            lappend pins $port_pin
        }
        if {![llength $pins]} {
            continue
        }
        set density [expr {$toggles / $seconds}]
        set duty [expr {double($high) / $duration_ps}]
        foreach pin $pins {
            sta::set_power_pin_activity $pin $density $duty
        }
        dict set ::annotated_nets $name 1
        incr mapped
    }
    return $mapped
}

# Annotated and all pins, from the timer's own count
proc pin_coverage {} {
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    set annotated 0
    set unannotated ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+)\s+(\d+)$} [string trim $line] -> kind count]} {
            error "unparsed annotation line: $line"
        }
        if {$kind eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
    if {$unannotated eq ""} {
        error "the annotation report has no unannotated count"
    }
    list $annotated [expr {$annotated + $unannotated}]
}

# The core clock's transitions against the window's cycles
proc check_clock {nets cycles label} {
    foreach entry $nets {
        lassign $entry name high toggles
        if {$name eq "clk"} {
            set expected [expr {2 * $cycles}]
            if {abs($toggles - $expected) > $::clock_tolerance * $expected} {
                error "$label activity has $toggles clk transitions for a window of $cycles cycles"
            }
            return
        }
    }
    error "$label activity has no clk"
}

proc standard_cell_power {report_path} {
    report_power -format json -digits 6 > $report_path
    set channel [open $report_path]
    set groups [json::json2dict [read $channel]]
    close $channel
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group total]} {
            error "power report $report_path has no $group group"
        }
    }
    set total [dict get $groups Total total]
    set macro [expr {[dict get $groups Macro total] + [dict get $groups Pad total]}]
    dict create cells [expr {($total - $macro) * 1e3}] macro [expr {$macro * 1e3}] \
        sequential [expr {[dict get $groups Sequential total] * 1e3}] \
        combinational [expr {[dict get $groups Combinational total] * 1e3}] \
        clock [expr {[dict get $groups Clock total] * 1e3}]
}

set work_dir [setting POWER_DIR build/checks/idle_power]
set table [expr {$source eq "synthesized" ? [net_table] : {}}]
set register_nets {}
if {$source eq "synthesized"} {
    foreach pin [all_registers -output_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend register_nets [get_full_name $net]
        }
    }
}

set power [dict create]
foreach window {idle full} {
    if {[catch {
        set log_path [setting POWER_[string toupper $window]_LOG ""]
        set saif_path [setting POWER_[string toupper $window] ""]
        lassign [read_window $log_path] opened closed cycles
        set duration [expr {$closed - $opened}]
        set window_saif [file join $work_dir $window.window.saif]
        window_activity $saif_path $duration $window_saif
        set nets [read_activity $window_saif {lugo_rake_tb dut}]
        if {![llength $nets]} {
            error "no activity under lugo_rake_tb/dut in $saif_path"
        }
        check_clock $nets $cycles $window

        if {$source eq "final"} {
            read_saif -scope lugo_rake_tb/dut $window_saif
            lassign [pin_coverage] annotated total
            set share [expr {$total ? double($annotated) / $total : 0.0}]
            set coverage [format "%d of %d pins annotated (%.1f%%)" $annotated $total [expr {100.0 * $share}]]
            if {$share < $pin_coverage_min} {
                error [format "%s activity reaches %.1f%% of pins, %.0f%% needed" \
                    $window [expr {100.0 * $share}] [expr {100.0 * $pin_coverage_min}]]
            }
        } else {
            set ::annotated_nets [dict create]
            set mapped [map_activity $nets $duration $table]
            set covered 0
            foreach name $register_nets {
                if {[dict exists $::annotated_nets $name]} {
                    incr covered
                }
            }
            set share [expr {[llength $register_nets] ? double($covered) / [llength $register_nets] : 0.0}]
            set coverage [format "%d of %d RTL nets mapped, %d of %d register outputs (%.1f%%)" \
                $mapped [llength $nets] $covered [llength $register_nets] [expr {100.0 * $share}]]
            if {$share < $register_coverage_min} {
                error [format "%s activity reaches %.1f%% of register outputs, %.0f%% needed" \
                    $window [expr {100.0 * $share}] [expr {100.0 * $register_coverage_min}]]
            }
        }

        set figures [standard_cell_power [file join $work_dir $window.power.json]]
        dict set power $window [dict get $figures cells]
        puts [format "%-12s %6d cycles (%.1f us from %.1f us)  %s" "$window window" $cycles \
            [expr {$duration * 1e-6}] [expr {$opened * 1e-6}] $coverage]
        puts [format "%-12s standard cells %8.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW left out" \
            "$window power" [dict get $figures cells] [dict get $figures sequential] \
            [dict get $figures combinational] [dict get $figures clock] [dict get $figures macro]]
    } message]} {
        fail $message
        finish
    }
}

# ---------------------------------------------------------------------------
# Ratio
# ---------------------------------------------------------------------------

set full [dict get $power full]
if {$full <= 0.0} {
    fail "full-load power is $full mW"
    finish
}
set ratio [expr {[dict get $power idle] / $full}]
set passed [expr {$ratio <= $ratio_limit}]
puts [format "%-12s %.1f%% of full load, limit %.0f%%  %s  (%s activity)" ratio [expr {100.0 * $ratio}] \
    [expr {100.0 * $ratio_limit}] [expr {$passed ? "PASS" : "FAIL"}] [expr {$source eq "final" ? "netlist" : "RTL"}]]
if {!$passed} {
    fail [format "DRX idle at %.1f%% of full load, limit %.0f%%" [expr {100.0 * $ratio}] [expr {100.0 * $ratio_limit}]]
}
finish
