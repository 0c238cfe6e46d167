# ===========================================================================
# stage_correlation.tcl  stage slack against sign-off slack, per endpoint
# ===========================================================================

# Usage: tclsh stage_correlation.tcl MARGINS SIGNOFF_SLACKS STAGE=SLACKS ...
# The slack files are those of endpoint_slacks.tcl. An endpoint that meets a
# stage's setup margin must not fail sign-off, and the 200 worst endpoints
# after global route must lie within 0.25 ns of their sign-off slack.

set key stage_correlation
set worst_count 200
set worst_stage global_route
set difference_max 0.25

# Endpoints that a stage times and sign-off does not (or the reverse) may
# differ by the few that repair adds or removes; more means other designs.
set unmatched_max 0.01

set print_limit 5

proc verdict {passed {reason ""}} {
    if {$passed} {
        puts "$::key: PASS"
        exit 0
    }
    puts "$::key: FAIL $reason"
    exit 1
}

if {[llength $argv] < 3} {
    verdict 0 "usage: stage_correlation.tcl MARGINS SIGNOFF_SLACKS STAGE=SLACKS ..."
}
set margins_path [lindex $argv 0]
set signoff_path [lindex $argv 1]
set stage_args [lrange $argv 2 end]

# Setup margins of the technology set-up, by stage
if {![file exists $margins_path]} {
    verdict 0 "missing $margins_path"
}
if {[catch {source $margins_path} message]} {
    verdict 0 "$margins_path: $message"
}

proc read_slacks {path} {
    if {![file exists $path]} {
        error "missing $path"
    }
    set channel [open $path]
    set slacks [dict create]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+) (\S+)$} $line -> name slack] || ![string is double -strict $slack]} {
            close $channel
            error "unparsed line in $path: $line"
        }
        dict set slacks $name $slack
    }
    close $channel
    if {![dict size $slacks]} {
        error "no endpoints in $path"
    }
    return $slacks
}

if {[catch {set signoff [read_slacks $signoff_path]} message]} {
    verdict 0 $message
}
puts [format "%-13s %6d endpoints, worst slack %.3f ns" signoff [dict size $signoff] [tcl::mathfunc::min {*}[dict values $signoff]]]

set failed {}
set stages_seen {}
foreach argument $stage_args {
    if {![regexp {^([a-z_]+)=(.+)$} $argument -> stage path]} {
        verdict 0 "bad stage argument $argument"
    }
    if {![info exists tech(margin,$stage)]} {
        verdict 0 "no margin for stage $stage in $margins_path"
    }
    set margin $tech(margin,$stage)
    if {[catch {set slacks [read_slacks $path]} message]} {
        verdict 0 $message
    }
    lappend stages_seen $stage

    # Endpoints of both
    set unmatched 0
    dict for {name slack} $slacks {
        if {![dict exists $signoff $name]} {
            incr unmatched
        }
    }
    set share [expr {double($unmatched) / [dict size $slacks]}]
    if {$share > $unmatched_max} {
        verdict 0 [format "%s: %d of %d endpoints not in sign-off, so the databases differ" $stage $unmatched [dict size $slacks]]
    }

    # Margin met at the stage, sign-off failed
    set met 0
    set escapes {}
    dict for {name slack} $slacks {
        if {$slack >= $margin && [dict exists $signoff $name]} {
            incr met
            if {[dict get $signoff $name] < 0.0} {
                lappend escapes [list $name $slack [dict get $signoff $name]]
            }
        }
    }
    set escapes [lsort -real -index 2 $escapes]
    puts [format "%-13s %6d endpoints, worst slack %.3f ns, margin %.3f: %d met it, %d of them fail sign-off  %s" \
        $stage [dict size $slacks] [tcl::mathfunc::min {*}[dict values $slacks]] $margin $met [llength $escapes] \
        [expr {[llength $escapes] ? "FAIL" : "PASS"}]]
    foreach entry [lrange $escapes 0 $print_limit-1] {
        lassign $entry name slack final
        puts [format "%-13s   %s: %.3f at the stage, %.3f at sign-off" "" $name $slack $final]
    }
    if {[llength $escapes]} {
        lappend failed "$stage: [llength $escapes] endpoints met the margin and fail sign-off"
    }

    # The worst endpoints after global route
    if {$stage eq $worst_stage} {
        set ordered [lsort -real -stride 2 -index 1 [dict get $slacks]]
        set worst_entries {}
        set total 0.0
        set largest 0.0
        set largest_name ""
        foreach {name slack} [lrange $ordered 0 [expr {2 * $worst_count - 1}]] {
            if {![dict exists $signoff $name]} {
                lappend worst_entries [list $name $slack "" 1e9]
                continue
            }
            set difference [expr {$slack - [dict get $signoff $name]}]
            set total [expr {$total + $difference}]
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_name $name
            }
            if {abs($difference) > $difference_max} {
                lappend worst_entries [list $name $slack [dict get $signoff $name] $difference]
            }
        }
        set count [expr {min($worst_count, [dict size $slacks])}]
        set passed [expr {![llength $worst_entries] && $count == $worst_count}]
        puts [format "%-13s %d worst: stage minus sign-off slack mean %+.3f ns, largest %+.3f at %s; %d beyond %.2f  %s" \
            $stage $count [expr {$total / max(1, $count)}] $largest $largest_name [llength $worst_entries] \
            $difference_max [expr {$passed ? "PASS" : "FAIL"}]]
        foreach entry [lrange [lsort -real -decreasing -index 3 [lmap entry $worst_entries {lreplace $entry 3 3 [expr {abs([lindex $entry 3])}]}]] 0 $print_limit-1] {
            lassign $entry name slack final difference
            puts [format "%-13s   %s: %.3f at the stage, %s at sign-off" "" $name $slack [expr {$final eq "" ? "none" : [format %.3f $final]}]]
        }
        if {$count < $worst_count} {
            lappend failed "$stage has $count endpoints, $worst_count needed"
        } elseif {[llength $worst_entries]} {
            lappend failed "$stage: [llength $worst_entries] of the $worst_count worst endpoints differ from sign-off by more than $difference_max ns"
        }
    }
}

if {$worst_stage ni $stages_seen} {
    verdict 0 "no $worst_stage slacks given"
}
if {[llength $failed]} {
    verdict 0 [join $failed "; "]
}
verdict 1
