# ===========================================================================
# wire_correlation.tcl  estimated against extracted wire delay per layer
# ===========================================================================

# Usage: tclsh wire_correlation.tcl DIR DATABASE
# DIR holds what wire_parasitics.tcl wrote. Each routed net over 100 um is
# given to the layer that carries most of its length, and its Elmore delay
# from the driver to the farthest load is taken from both parasitics files,
# with the loads' pin capacitance added. A layer passes when its median
# ratio of estimated to extracted delay lies within 10% of 1.

set key wire_correlation
set length_min    100.0
set tolerance     0.10
set layer_nets_min 10
set signal_layers {met1 met2 met3 met4}

# The fit takes li1 too, where the cells' pins are reached; its resistance
# would otherwise be charged to the signal layers.
set fit_layers {li1 met1 met2 met3 met4}

proc verdict {passed {reason ""}} {
    if {$passed} {
        puts "$::key: PASS"
        exit 0
    }
    puts "$::key: FAIL $reason"
    exit 1
}

if {[llength $argv] != 2} {
    verdict 0 "usage: wire_correlation.tcl DIR DATABASE"
}
lassign $argv work_dir database
foreach name {estimated.spef extracted.spef lengths.txt pin_caps.txt layer_rc.txt} {
    if {![file exists [file join $work_dir $name]]} {
        verdict 0 "missing [file join $work_dir $name]"
    }
}

proc plain {name} {
    string map {\\ {}} $name
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Per-layer RC of the technology set-up, in pF and kilohm per um
set layer_rc [dict create]
set channel [open [file join $work_dir layer_rc.txt]]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> layer capacitance resistance]} {
        verdict 0 "unparsed line in layer_rc.txt: $line"
    }
    dict set layer_rc $layer [list $capacitance $resistance]
}
close $channel
foreach layer $fit_layers {
    if {![dict exists $layer_rc $layer]} {
        verdict 0 "no RC for $layer in the technology set-up"
    }
}

# Routed lengths, with the columns named by the header
set lengths [dict create]
set channel [open [file join $work_dir lengths.txt]]
gets $channel header
set columns [split [string trim $header]]
foreach column [concat {net total_wl #vias} [lmap layer $fit_layers {string cat $layer _wl}]] {
    if {[lsearch -exact $columns $column] < 0} {
        close $channel
        verdict 0 "lengths.txt has no column $column"
    }
}
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] != [llength $columns]} {
        close $channel
        verdict 0 "unparsed line in lengths.txt: $line"
    }
    set row [dict create]
    foreach column $columns field $fields {
        dict set row $column $field
    }
    if {[dict get $row total_wl] > $length_min} {
        dict set lengths [plain [dict get $row net]] $row
    }
}
close $channel
if {![dict size $lengths]} {
    verdict 0 "no routed net over $length_min um"
}

set pin_caps [dict create]
set channel [open [file join $work_dir pin_caps.txt]]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> cell pin capacitance]} {
        verdict 0 "unparsed line in pin_caps.txt: $line"
    }
    dict set pin_caps $cell/$pin $capacitance
}
close $channel

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Elmore delay in ps from the driver to each load of one net
proc elmore {caps edges driver loads} {
    set order [list $driver]
    set parent [dict create $driver ""]
    set resistance [dict create $driver 0.0]
    for {set index 0} {$index < [llength $order]} {incr index} {
        set node [lindex $order $index]
        if {![dict exists $edges $node]} {
            continue
        }
        foreach {next value} [dict get $edges $node] {
            if {![dict exists $parent $next]} {
                dict set parent $next $node
                dict set resistance $next $value
                lappend order $next
            }
        }
    }
    set downstream [dict create]
    foreach node $order {
        dict set downstream $node [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}]
    }
    foreach node [lreverse $order] {
        set up [dict get $parent $node]
        if {$up ne ""} {
            dict set downstream $up [expr {[dict get $downstream $up] + [dict get $downstream $node]}]
        }
    }
    set delay [dict create]
    foreach node $order {
        set up [dict get $parent $node]
        dict set delay $node [expr {$up eq "" ? 0.0 : [dict get $delay $up] + [dict get $resistance $node] * [dict get $downstream $node]}]
    }
    set worst -1.0
    foreach load $loads {
        if {![dict exists $delay $load]} {
            return -1.0
        }
        set worst [expr {max($worst, [dict get $delay $load])}]
    }
    return $worst
}

# Per selected net: {total capacitance pF, resistance sum ohm, Elmore ps}
proc read_spef {path selected pin_caps} {
    set channel [open $path]
    set names [dict create]
    set result [dict create]
    set c_scale 1.0
    set r_scale 1.0
    set section ""
    set net ""
    while {[gets $channel line] >= 0} {
        if {$line eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        set head [lindex $fields 0]
        switch -- $head {
            *C_UNIT {
                set c_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "FF" ? 1e-3 : 1.0)}]
                if {[lindex $fields 2] ni {PF FF}} { error "$path: capacitance unit [lindex $fields 2]" }
                continue
            }
            *R_UNIT {
                set r_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "KOHM" ? 1e3 : 1.0)}]
                if {[lindex $fields 2] ni {OHM KOHM}} { error "$path: resistance unit [lindex $fields 2]" }
                continue
            }
            *NAME_MAP { set section names; continue }
            *D_NET {
                set name [lindex $fields 1]
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                set net [plain $name]
                set section [expr {[dict exists $selected $net] ? "net" : "skip"}]
                if {$section eq "net"} {
                    set total [expr {[lindex $fields 2] * $c_scale}]
                    set caps [dict create]
                    set edges [dict create]
                    set driver ""
                    set loads {}
                    set resistance_sum 0.0
                    set part ""
                }
                continue
            }
            *END {
                if {$section eq "net"} {
                    set delay [expr {$driver eq "" || ![llength $loads] ? -1.0 : [elmore $caps $edges $driver $loads]}]
                    dict set result $net [list $total $resistance_sum $delay]
                }
                set section ""
                continue
            }
        }
        if {$section eq "names"} {
            if {[string index $head 0] eq "*" && [llength $fields] == 2} {
                dict set names $head [lindex $fields 1]
                continue
            }
            set section ""
        }
        if {$section ne "net"} {
            continue
        }
        switch -- $head {
            *CONN - *CAP - *RES { set part $head; continue }
            *I - *P {
                set node [lindex $fields 1]
                set direction [lindex $fields 2]
                set is_driver [expr {($head eq "*I" && $direction eq "O") || ($head eq "*P" && $direction eq "I")}]
                if {$is_driver} {
                    set driver $node
                } else {
                    lappend loads $node
                    set cell_index [lsearch -exact $fields *D]
                    if {$head eq "*I" && $cell_index > 0} {
                        set cell_pin "[lindex $fields $cell_index+1]/[lindex [split $node :] end]"
                        if {[dict exists $pin_caps $cell_pin]} {
                            dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + [dict get $pin_caps $cell_pin]}]
                        }
                    }
                }
                continue
            }
        }
        if {$part eq "*CAP" && [llength $fields] in {3 4}} {
            set node [lindex $fields 1]
            set value [expr {[lindex $fields end] * $c_scale}]
            dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $value}]
        } elseif {$part eq "*RES" && [llength $fields] == 4} {
            lassign $fields id from to value
            set value [expr {$value * $r_scale}]
            dict lappend edges $from $to $value
            dict lappend edges $to $from $value
            set resistance_sum [expr {$resistance_sum + $value}]
        } else {
            close $channel
            error "$path: unparsed line in net $net: $line"
        }
    }
    close $channel
    return $result
}

if {[catch {
    set estimated [read_spef [file join $work_dir estimated.spef] $lengths $pin_caps]
    set extracted [read_spef [file join $work_dir extracted.spef] $lengths $pin_caps]
} message]} {
    verdict 0 $message
}

# ---------------------------------------------------------------------------
# Per layer
# ---------------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

set ratios [dict create]
set sums [dict create]
set skipped 0
set rows {}
dict for {net row} $lengths {
    if {![dict exists $estimated $net] || ![dict exists $extracted $net]} {
        incr skipped
        continue
    }
    lassign [dict get $estimated $net] estimated_cap estimated_res estimated_delay
    lassign [dict get $extracted $net] extracted_cap extracted_res extracted_delay
    if {$estimated_delay <= 0.0 || $extracted_delay <= 0.0} {
        incr skipped
        continue
    }
    set best ""
    set best_length 0.0
    set layer_lengths [lmap layer $fit_layers {dict get $row ${layer}_wl}]
    foreach layer $signal_layers {
        set length [dict get $row ${layer}_wl]
        if {$length > $best_length} {
            set best $layer
            set best_length $length
        }
    }
    if {$best eq "" || $best_length < 0.5 * [dict get $row total_wl]} {
        set best mixed
    }
    dict lappend ratios $best [expr {$estimated_delay / $extracted_delay}]
    dict set sums $best estimated [expr {([dict exists $sums $best estimated] ? [dict get $sums $best estimated] : 0.0) + $estimated_delay}]
    dict set sums $best extracted [expr {([dict exists $sums $best extracted] ? [dict get $sums $best extracted] : 0.0) + $extracted_delay}]
    lappend rows [list $layer_lengths [dict get $row #vias] $extracted_cap $extracted_res]
}

puts [format "%d routed nets over %.0f um, %d of them without a delay in both files" [dict size $lengths] $length_min $skipped]

set failed {}
set summary {}
foreach layer [concat $signal_layers mixed] {
    if {![dict exists $ratios $layer]} {
        puts [format "%-6s %5d nets" $layer 0]
        lappend summary [list $layer 0 - - - -]
        continue
    }
    set values [dict get $ratios $layer]
    set middle [median $values]
    set low [percentile $values 0.1]
    set high [percentile $values 0.9]
    set aggregate [expr {[dict get $sums $layer estimated] / [dict get $sums $layer extracted]}]
    set judged [expr {$layer ne "mixed" && [llength $values] >= $layer_nets_min}]
    set passed [expr {abs($middle - 1.0) <= $tolerance}]
    set state [expr {!$judged ? "n/a " : ($passed ? "PASS" : "FAIL")}]
    puts [format "%-6s %5d nets  estimated/extracted delay: median %.3f (10%% %.3f, 90%% %.3f), sum %.3f  %s" \
        $layer [llength $values] $middle $low $high $aggregate $state]
    lappend summary [list $layer [llength $values] $middle $low $high $aggregate]
    if {$judged && !$passed} {
        lappend failed [format "%s at %.3f" $layer $middle]
    }
}

# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------

# Least squares of the extracted capacitance and resistance sum of each net
# on its routed length per layer: capacitance by a factor on each layer's
# value, resistance likewise and a resistance per via.
proc least_squares {rows} {
    set size [llength [lindex $rows 0 0]]
    set normal [lrepeat $size [lrepeat $size 0.0]]
    set right [lrepeat $size 0.0]
    foreach row $rows {
        lassign $row inputs target
        for {set i 0} {$i < $size} {incr i} {
            lset right $i [expr {[lindex $right $i] + [lindex $inputs $i] * $target}]
            for {set j 0} {$j < $size} {incr j} {
                lset normal $i $j [expr {[lindex $normal $i $j] + [lindex $inputs $i] * [lindex $inputs $j]}]
            }
        }
    }
    # Columns with no length are left at 1
    set active {}
    for {set i 0} {$i < $size} {incr i} {
        if {[lindex $normal $i $i] > 0.0} {
            lappend active $i
        }
    }
    set count [llength $active]
    set matrix {}
    foreach i $active {
        set line {}
        foreach j $active {
            lappend line [lindex $normal $i $j]
        }
        lappend line [lindex $right $i]
        lappend matrix $line
    }
    for {set column 0} {$column < $count} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $count} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-30} {
            error "the fit is singular"
        }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        for {set row 0} {$row < $count} {incr row} {
            if {$row == $column} {
                continue
            }
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set k $column} {$k <= $count} {incr k} {
                lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
            }
        }
    }
    set solution [lrepeat $size 1.0]
    set index 0
    foreach i $active {
        lset solution $i [expr {[lindex $matrix $index $count] / [lindex $matrix $index $index]}]
        incr index
    }
    return $solution
}

set cap_rows {}
set res_rows {}
set layer_totals [lrepeat [llength $fit_layers] 0.0]
foreach row $rows {
    foreach length [lindex $row 0] index [lsearch -all $fit_layers *] {
        lset layer_totals $index [expr {[lindex $layer_totals $index] + $length}]
    }
}
foreach row $rows {
    lassign $row layer_lengths vias capacitance resistance
    set cap_inputs {}
    set res_inputs {}
    foreach layer $fit_layers length $layer_lengths {
        lassign [dict get $layer_rc $layer] per_um_cap per_um_res
        lappend cap_inputs [expr {$per_um_cap * $length}]
        lappend res_inputs [expr {$per_um_res * 1e3 * $length}]
    }
    lappend res_inputs $vias
    lappend cap_rows [list $cap_inputs $capacitance]
    lappend res_rows [list $res_inputs $resistance]
}
if {[catch {
    set cap_factors [least_squares $cap_rows]
    set res_factors [least_squares $res_rows]
} message]} {
    verdict 0 $message
}
foreach layer $fit_layers cap_factor $cap_factors res_factor [lrange $res_factors 0 end-1] total $layer_totals {
    lassign [dict get $layer_rc $layer] per_um_cap per_um_res
    if {$total <= 0.0} {
        puts [format "%-6s fit: no routed length, values kept" $layer]
        continue
    }
    puts [format "%-6s fit: capacitance x %.3f (%.4e pF/um), resistance x %.3f (%.4e kohm/um)" \
        $layer $cap_factor [expr {$cap_factor * $per_um_cap}] $res_factor [expr {$res_factor * $per_um_res}]]
}
puts [format "via    fit: %.2f ohm a via, averaged over the cut layers" [lindex $res_factors end]]

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set record [file join $work_dir correlation.rst]
set channel [open $record w]
puts $channel ".. Generated by scripts/wire_correlation.tcl from [file tail $database]; do not edit."
puts $channel ""
puts $channel "Wire correlation"
puts $channel "================"
puts $channel ""
puts $channel "Routed nets over [format %.0f $length_min] um, by the layer that carries most of their length, compare the"
puts $channel "estimate on the global routes with the technology set-up's per-layer RC against extraction with"
puts $channel "the kit's max rules. Delay is the Elmore delay to the farthest load, pin capacitance included."
puts $channel ""
puts $channel [format "%-6s  %5s  %7s  %7s  %7s  %7s  %9s  %9s" ====== ===== ======= ======= ======= ======= ========= =========]
puts $channel [format "%-6s  %5s  %7s  %7s  %7s  %7s  %9s  %9s" Layer Nets Median "10%" "90%" Sum "C factor" "R factor"]
puts $channel [format "%-6s  %5s  %7s  %7s  %7s  %7s  %9s  %9s" ====== ===== ======= ======= ======= ======= ========= =========]
foreach entry $summary {
    lassign $entry layer count middle low high aggregate
    set index [lsearch -exact $fit_layers $layer]
    set cap_text ""
    set res_text ""
    if {$index >= 0} {
        set cap_text [format %.3f [lindex $cap_factors $index]]
        set res_text [format %.3f [lindex $res_factors $index]]
    }
    if {$count == 0} {
        puts $channel [format "%-6s  %5d  %7s  %7s  %7s  %7s  %9s  %9s" $layer 0 - - - - $cap_text $res_text]
    } else {
        puts $channel [format "%-6s  %5d  %7.3f  %7.3f  %7.3f  %7.3f  %9s  %9s" $layer $count $middle $low $high $aggregate $cap_text $res_text]
    }
}
puts $channel [format "%-6s  %5s  %7s  %7s  %7s  %7s  %9s  %9s" ====== ===== ======= ======= ======= ======= ========= =========]
puts $channel ""
puts $channel "Fitted per-layer values, for the technology set-up:"
puts $channel ""
puts $channel ".. code-block:: tcl"
puts $channel ""
foreach layer $fit_layers cap_factor $cap_factors res_factor [lrange $res_factors 0 end-1] {
    lassign [dict get $layer_rc $layer] per_um_cap per_um_res
    puts $channel [format "   set_layer_rc -layer %-5s -capacitance %.4e -resistance %.4e" $layer \
        [expr {$cap_factor * $per_um_cap}] [expr {$res_factor * $per_um_res}]]
}
close $channel
puts "record: $record"

if {[llength $failed]} {
    verdict 0 "estimated delay off by more than [expr {int($tolerance * 100)}]% on [join $failed {, }]"
}
verdict 1
