# ===========================================================================
# reset_four_state.tcl  verdict of the four-state reset simulation
# ===========================================================================

# Usage: tclsh reset_four_state.tcl LOG EXIT_STATUS

set key reset_four_state
set expected {host_in_ready host_out_valid sym_valid scan_out host_out_data sym_data low_in_reset sequence}

proc verdict {passed {reason ""}} {
    if {$passed} {
        puts "$::key: PASS"
        exit 0
    }
    puts "$::key: FAIL $reason"
    exit 1
}

if {[llength $argv] != 2} {
    verdict 0 "usage: reset_four_state.tcl LOG EXIT_STATUS"
}
lassign $argv log_path status

if {![file exists $log_path]} {
    verdict 0 "no simulation log $log_path"
}
set channel [open $log_path]
set lines [split [read $channel] "\n"]
close $channel

# Bench lines
set results [dict create]
set done 0
set unparsed {}
foreach line $lines {
    if {[regexp {^ITEM } $line]} {
        if {![regexp {^ITEM (\S+) (PASS|FAIL) (.*)$} $line -> name state text]} {
            lappend unparsed $line
            continue
        }
        dict set results $name [list $state $text]
    } elseif {[regexp {^BENCH DONE} $line]} {
        set done 1
    } elseif {[regexp {^(unknown at|not low in reset at|phase) } $line]} {
        puts $line
    }
}

set failed {}
foreach name $expected {
    if {![dict exists $results $name]} {
        puts [format "%-16s FAIL  not reported by the testbench" $name]
        lappend failed $name
        continue
    }
    lassign [dict get $results $name] state text
    puts [format "%-16s %-4s  %s" $name $state $text]
    if {$state ne "PASS"} {
        lappend failed $name
    }
}
foreach name [dict keys $results] {
    if {$name ni $expected} {
        lappend unparsed "ITEM $name"
    }
}

# Faults of the run come before the items
if {$status == 124} {
    verdict 0 "the simulation timed out"
}
if {$status != 0} {
    verdict 0 "the simulator exited with status $status (see $log_path)"
}
if {[llength $unparsed]} {
    verdict 0 "unparsed testbench line: [lindex $unparsed 0]"
}
if {!$done} {
    verdict 0 "the testbench did not finish (see $log_path)"
}
if {[llength $failed]} {
    verdict 0 "[join $failed {, }]"
}
verdict 1
