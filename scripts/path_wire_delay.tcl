# ===========================================================================
# path_wire_delay.tcl  wire delay of the worst setup paths
# ===========================================================================

# Usage: tclsh path_wire_delay.tcl SIGNOFF_SLACKS NO_WIRE_SLACKS
# Both files are endpoint_slacks.tcl's, of one routed layout. The wire delay
# of an endpoint is the setup slack that its extracted wires take, the
# no-wire slack less the sign-off slack, read over the 200 worst endpoints.

set key path_wire_delay
set worst_count 200

proc verdict {passed {reason ""}} {
    if {$passed} {
        puts "$::key: PASS"
        exit 0
    }
    puts "$::key: FAIL $reason"
    exit 1
}

proc read_slacks {path} {
    if {![file exists $path]} {
        verdict 0 "missing $path"
    }
    set channel [open $path]
    set slacks [dict create]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+) (\S+)$} $line -> name slack] || ![string is double -strict $slack]} {
            close $channel
            verdict 0 "unparsed line in $path: $line"
        }
        dict set slacks $name $slack
    }
    close $channel
    return $slacks
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    set position [expr {$share * ([llength $sorted] - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min([llength $sorted] - 1, $low + 1)}]
    set weight [expr {$position - $low}]
    expr {(1.0 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}
}

if {[llength $argv] != 2} {
    verdict 0 "usage: path_wire_delay.tcl SIGNOFF_SLACKS NO_WIRE_SLACKS"
}
lassign $argv signoff_path free_path
set signoff [read_slacks $signoff_path]
set free [read_slacks $free_path]
if {[dict size $signoff] < $worst_count} {
    verdict 0 "$signoff_path holds [dict size $signoff] endpoints, fewer than $worst_count"
}

# Worst endpoints of sign-off
set order [lsort -real -stride 2 -index 1 [dict get $signoff]]
set delays {}
foreach {name slack} [lrange $order 0 [expr {2 * $worst_count - 1}]] {
    if {![dict exists $free $name]} {
        verdict 0 "$name is not timed in $free_path"
    }
    lappend delays [expr {[dict get $free $name] - $slack}]
}
set delays [lsort -real $delays]
puts [format "wire delay of the %d worst endpoints: median %.3f ns, 90%% %.3f ns, largest %.3f ns, least %.3f ns" \
    $worst_count [percentile $delays 0.5] [percentile $delays 0.9] [lindex $delays end] [lindex $delays 0]]
verdict 1
