#!/usr/bin/env tclsh
# ============================================================================
# fit_rc.tcl
# Fitted wire RC from the wire correlation record
# ============================================================================

# Usage: tclsh flow/tech/fit_rc.tcl [-values | -steiner] CORRELATION_RST OUTPUT_TCL
# The record is the correlation.rst that scripts/wire_correlation.tcl
# writes. A fitted value below the kit's is taken only within the bound that
# below_kit gives with its cause. The estimate's error on the global routes
# is taken only from a record whose estimate used the fitted values; -values
# writes a new fit with that error unmeasured, and the stage margins then
# stay unset until the estimate has been measured with it. -steiner takes
# only the values of the estimate on placed nets from the record into the
# existing OUTPUT_TCL, whose per-layer values the record's estimate must
# have used, since the clock trunk factors apply to them.

proc fail {message} {
    puts stderr "fit_rc.tcl: $message"
    exit 1
}

# Fitted values found below the kit's: the least share of the kit's value
# that the cause accounts for, and the cause. Routed lengths run from via
# centre to via centre, and the extractor appears to charge no wire inside a via's
# landing pad, so the fitted via takes off the resistance of that stretch.
# About 0.09 um of met1 or met2 on each side accounts for the 0.30 ohm that
# via reads low. Via values are recorded only, since the flow's extraction
# takes them from the database.
# The resistance of a layer is fitted together with that of its cuts, and
# the two can trade a little: on layout run L53a met3 fitted 1.3% below the
# kit while via3 fitted 3.2% above it.
set pad_cause "via landing pads, whose wire the routed length counts and the extractor appears not to"
set split_cause "the joint fit of length and cuts, which moves resistance between a layer and its vias"
set below_kit [dict create \
    met1,resistance [list 0.99 $pad_cause] \
    met2,resistance [list 0.99 $pad_cause] \
    met3,resistance [list 0.98 $split_cause] \
    met4,resistance [list 0.98 $split_cause] \
    mcon,resistance [list 0.97 $pad_cause] \
    via,resistance  [list 0.90 $pad_cause] \
    via2,resistance [list 0.95 $pad_cause] \
    via3,resistance [list 0.97 $pad_cause]]

set values_only 0
set steiner_only 0
if {[lindex $argv 0] eq "-values"} {
    set values_only 1
    set argv [lrange $argv 1 end]
} elseif {[lindex $argv 0] eq "-steiner"} {
    set steiner_only 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} { fail "usage: fit_rc.tcl \[-values | -steiner\] CORRELATION_RST OUTPUT_TCL" }
lassign $argv source output
if {![file readable $source]} { fail "cannot read $source" }

set channel [open $source]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

foreach field {Database Run Nets {Fit lengths} Misfit Estimate {Steiner fit}} {
    if {![regexp -line "^:$field: (.+)\$" $text -> value]} { fail "$source has no $field field" }
    set record($field) [string trim $value]
}
if {![regexp {^capacitance (\S+) (\S+) resistance (\S+) (\S+)$} $record(Misfit) -> cap_median cap_high res_median res_high]
    || ![string is double -strict $cap_high] || $cap_high <= 0} {
    fail "unparsed Misfit field in $source"
}

if {![regexp {^delay ratio (\S+) (\S+) (\S+)$} $record(Estimate) -> ratio_low ratio_median ratio_high]
    || ![string is double -strict $ratio_low] || $ratio_low <= 0} {
    fail "unparsed Estimate field in $source"
}

if {$record(Fit lengths) ni {routed global}} { fail "unparsed Fit lengths field in $source" }

if {![regexp {^tree capacitance (\S+) trunk capacitance (\S+) resistance (\S+)$} $record(Steiner fit) \
        -> tree_capacitance trunk_capacitance trunk_resistance]} {
    fail "unparsed Steiner fit field in $source"
}
foreach value [list $tree_capacitance $trunk_capacitance $trunk_resistance] {
    if {![string is double -strict $value] || $value <= 0} { fail "unparsed Steiner fit field in $source" }
}
set steiner_marker "# Estimates on placed nets"
set steiner_text "$steiner_marker, fitted on the wire correlation of\n# $record(Database)"
if {$record(Run) ne "-"} { append steiner_text " (layout run $record(Run))" }
append steiner_text ":\n# tree nets in pF per um of tree, clock trunks as factors on the per-layer\n"
append steiner_text "# values, which the estimate of that run used.\n"
append steiner_text [format "set rc_fit(steiner)       %.4e\n" $tree_capacitance]
append steiner_text [format "set rc_fit(steiner,trunk) {%.3f %.3f}\n" $trunk_capacitance $trunk_resistance]

# The record's values in use: {capacitance resistance} by layer
set in_use [dict create]
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+layer\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> name capacitance resistance]} {
        dict set in_use $name [list $capacitance $resistance]
    }
}

if {$steiner_only} {
    if {![file readable $output]} { fail "cannot read $output" }
    set channel [open $output]
    set existing [read $channel]
    close $channel
    set cut [string first "\n$steiner_marker" $existing]
    if {$cut >= 0} {
        set existing [string range $existing 0 $cut]
    }
    if {[catch {
        set check [interp create -safe]
        $check eval $existing
        set layers [$check eval {set rc_fit(layers)}]
        foreach layer $layers {
            set values($layer) [$check eval [list set rc_fit($layer)]]
        }
        interp delete $check
    } message]} {
        fail "$output: $message"
    }
    foreach layer $layers {
        if {![dict exists $in_use $layer]} { fail "$source has no values in use for $layer" }
        foreach value $values($layer) used [dict get $in_use $layer] {
            if {![string is double -strict $used] || abs($value / $used - 1.0) > 0.01} {
                fail "the estimate of $source used other values on $layer than $output"
            }
        }
    }
    set channel [open $output.tmp w]
    puts -nonewline $channel "[string trimright $existing \n]\n\n$steiner_text"
    close $channel
    file rename -force $output.tmp $output
    puts "fit_rc.tcl: the values on placed nets of $output from $source"
    exit 0
}

# A capacitance per um of global route reads below the wire's by the layer's
# route excess (global over routed length), so only that share accounts for
# a value below the kit's.
set route_cause "global-route lengths, which exceed the routed ones on the layer"
if {$record(Fit lengths) eq "global"} {
    if {![regexp -line {^:Route excess: (.+)$} $text -> shares] || [llength $shares] % 2} {
        fail "$source has no Route excess field"
    }
    foreach {name share} $shares {
        if {![string is double -strict $share] || $share <= 0} { fail "unparsed Route excess field in $source" }
        if {$share > 1.0} {
            dict set below_kit $name,capacitance [list [expr {1.0 / $share}] $route_cause]
        }
    }
}

set layers {}
set vias {}
set foreign {}
set below [dict create]
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(layer|via)\s+(.*)$} $line -> name kind values]} continue
    if {[llength $values] != 6} { fail "unparsed row in $source: $line" }
    lassign $values capacitance resistance kit_capacitance kit_resistance used_capacitance used_resistance
    foreach value [list $resistance $kit_resistance] {
        if {![string is double -strict $value] || $value <= 0} { fail "unparsed row in $source: $line" }
    }
    set compare [list resistance $resistance $kit_resistance]
    if {$kind eq "layer"} {
        foreach value [list $capacitance $kit_capacitance] {
            if {![string is double -strict $value] || $value <= 0} { fail "unparsed row in $source: $line" }
        }
        lappend compare capacitance $capacitance $kit_capacitance
        lappend layers $name
        set fit($name) [list $capacitance $resistance]
        foreach value [list $capacitance $resistance] used [list $used_capacitance $used_resistance] {
            if {![string is double -strict $used] || abs($value / $used - 1.0) > 0.01} {
                lappend foreign $name
            }
        }
    } else {
        lappend vias $name
        set fit(via,$name) $resistance
    }
    foreach {quantity value kit_value} $compare {
        if {$value >= $kit_value} continue
        set floor 1.0
        if {[dict exists $below_kit $name,$quantity]} {
            lassign [dict get $below_kit $name,$quantity] floor cause
        }
        if {$value < $floor * $kit_value} {
            fail [format "%s %s %.4e lies %.2f%% below the kit's %.4e: find the cause before it is used" \
                $name $quantity $value [expr {100.0 * (1.0 - $value / $kit_value)}] $kit_value]
        }
        dict lappend below $cause [format "%s %s %.2f%%" $name $quantity [expr {100.0 * (1.0 - $value / $kit_value)}]]
    }
}
if {![llength $layers]} { fail "no fitted layer in $source" }

# The estimate's error belongs to this fit only where the estimate used it
if {[llength $foreign] && !$values_only} {
    fail "the estimate of $source used other values than its fit on [lsort -unique $foreign]: write this fit with\n  tclsh flow/tech/fit_rc.tcl -values $source $output\nrun make tech, and measure the estimate again"
}

# ----------------------------------------------------------------------------
# Fitted values
# ----------------------------------------------------------------------------

set out "# Generated by flow/tech/fit_rc.tcl from the wire correlation of\n# $record(Database)"
if {$record(Run) ne "-"} { append out " (layout run $record(Run))" }
append out "; do not edit.\n"
append out "# Nets: $record(Nets), fitted on their $record(Fit lengths) lengths.\n# Values in pF and kilohm, per um on a layer and per cut on a via layer.\n"
dict for {cause entries} $below {
    append out "# Below the kit's, by $cause:\n"
    for {set index 0} {$index < [llength $entries]} {incr index 4} {
        append out "#   [join [lrange $entries $index $index+3] {, }]\n"
    }
}
append out "\nset rc_fit(layers) {$layers}\n"
foreach layer $layers {
    append out [format "set rc_fit(%-4s {%.4e %.4e}\n" "$layer)" {*}$fit($layer)]
}
append out "\nset rc_fit(vias) {$vias}\n"
foreach cut $vias {
    append out [format "set rc_fit(via,%-4s %.4e\n" "$cut)" $fit(via,$cut)]
}
append out "\n# Share of a net's extracted capacitance that the fit misses, 90th percentile\n"
append out [format "set rc_fit(misfit) %.3f\n" $cap_high]
append out "\n# Share of a net's extracted delay that the estimate on the global routes\n"
append out "# misses, 10th percentile over every net over 100 um\n"
if {$values_only} {
    append out "set rc_fit(route_error) unmeasured\n"
} else {
    append out [format "set rc_fit(route_error) %.3f\n" [expr {max(0.0, 1.0 - $ratio_low)}]]
}
append out "\n$steiner_text"

set channel [open $output.tmp w]
puts -nonewline $channel $out
close $channel
file rename -force $output.tmp $output
puts "fit_rc.tcl: $output from $source"
