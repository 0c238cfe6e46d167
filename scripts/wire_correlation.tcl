# ===========================================================================
# wire_correlation.tcl  estimated against extracted wire delay per layer
# ===========================================================================

# Usage: tclsh wire_correlation.tcl [-run NAME] DIR DATABASE SPEF
# DIR holds what wire_parasitics.tcl wrote for DATABASE, and SPEF is the
# flow's extraction of that database.

set key wire_correlation
set length_min     100.0
set tolerance      0.10
set layer_nets_min 10
set signal_layers  {met1 met2 met3 met4}
set routing_layers {li1 met1 met2 met3 met4 met5}
set cut_layers     {mcon via via2 via3 via4}

# A layer or via layer enters the fit only above these totals over the nets
set fit_length_min 1000.0
set fit_vias_min   100.0

proc verdict {passed {reason ""}} {
    if {$passed} {
        puts "$::key: PASS"
        exit 0
    }
    puts "$::key: FAIL $reason"
    exit 1
}

set run_name ""
set fit_lengths routed
while {[string index [lindex $argv 0] 0] eq "-"} {
    switch -- [lindex $argv 0] {
        -run    { set argv [lassign $argv option run_name] }
        -fit    { set argv [lassign $argv option fit_lengths] }
        default { verdict 0 "unknown option [lindex $argv 0]" }
    }
}
if {[llength $argv] != 3 || $fit_lengths ni {routed global}} {
    verdict 0 "usage: wire_correlation.tcl \[-run NAME\] \[-fit routed|global\] DIR DATABASE SPEF"
}
lassign $argv work_dir database spef_path
foreach path [concat [lmap name {estimated.spef placement.spef steiner.spef steiner_double.spef routes.txt
        global_lengths.txt pin_caps.txt layer_rc.txt} {
        file join $work_dir $name }] [list $spef_path]] {
    if {![file exists $path]} {
        verdict 0 "missing $path"
    }
}

proc plain {name} {
    string map {\\ {}} $name
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Per-layer RC that the estimate took and the kit's, in pF and kilohm,
# per um on a layer and per cut on a via layer
set in_use [dict create]
set kit [dict create]
set channel [open [file join $work_dir layer_rc.txt]]
while {[gets $channel line] >= 0} {
    if {![regexp {^(layer|via) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> kind name capacitance resistance kit_capacitance kit_resistance]
        || ![string is double -strict $resistance] || ![string is double -strict $kit_resistance]} {
        verdict 0 "unparsed line in layer_rc.txt: $line"
    }
    dict set in_use $name [list $capacitance $resistance]
    dict set kit $name [list $kit_capacitance $kit_resistance]
}
close $channel
foreach name [concat $routing_layers $cut_layers] {
    if {![dict exists $in_use $name]} {
        verdict 0 "no RC for $name in the technology set-up"
    }
}

# Routed length per layer and vias per cut layer
set selected [dict create]
set channel [open [file join $work_dir routes.txt]]
gets $channel header
if {$header ne [concat net type $routing_layers $cut_layers]} {
    close $channel
    verdict 0 "routes.txt has the columns '$header'"
}
while {[gets $channel line] >= 0} {
    set fields [split $line]
    if {[llength $fields] != [llength $header]} {
        close $channel
        verdict 0 "unparsed line in routes.txt: $line"
    }
    set values [lrange $fields 2 end]
    foreach value $values {
        if {![string is double -strict $value]} {
            close $channel
            verdict 0 "unparsed line in routes.txt: $line"
        }
    }
    set lengths [lrange $values 0 [llength $routing_layers]-1]
    if {[tcl::mathop::+ {*}$lengths] > $length_min} {
        dict set selected [plain [lindex $fields 0]] $values
    }
}
close $channel

if {![dict size $selected]} {
    verdict 0 "no routed net over $length_min um"
}

# Lengths per layer on the global routes, with the columns named by the header
set global_lengths [dict create]
set channel [open [file join $work_dir global_lengths.txt]]
gets $channel header
set columns [regexp -all -inline {\S+} $header]
set positions {}
foreach column [concat net [lmap layer $routing_layers {string cat $layer _wl}]] {
    set position [lsearch -exact $columns $column]
    if {$position < 0} {
        close $channel
        verdict 0 "global_lengths.txt has no column $column"
    }
    lappend positions $position
}
while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $columns]} {
        close $channel
        verdict 0 "unparsed line in global_lengths.txt: $line"
    }
    set net [plain [lindex $fields [lindex $positions 0]]]
    if {[dict exists $selected $net]} {
        set lengths [lmap position [lrange $positions 1 end] { lindex $fields $position }]
        foreach value $lengths {
            if {![string is double -strict $value]} {
                close $channel
                verdict 0 "unparsed line in global_lengths.txt: $line"
            }
        }
        dict set global_lengths $net $lengths
    }
}
close $channel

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

# Elmore delay in ps from the driver to the farthest load of one net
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

# Per selected net: {total capacitance pF, resistance sum ohm, Elmore ps}.
# factors gives a net's wire capacitance a factor.
proc read_spef {path selected pin_caps {factors {}}} {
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
                if {$section eq "net"} {
                    error "$path: net $net has no *END"
                }
                set name [lindex $fields 1]
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                set net [plain $name]
                set section [expr {[dict exists $selected $net] ? "net" : "skip"}]
                if {$section eq "net"} {
                    set factor [expr {[dict exists $factors $net] ? [dict get $factors $net] : 1.0}]
                    set total [expr {[lindex $fields 2] * $c_scale * $factor}]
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
        if {$part eq "*CAP" && [llength $fields] in {3 4} && [string is double -strict [lindex $fields end]]} {
            set node [lindex $fields 1]
            set value [expr {[lindex $fields end] * $c_scale * $factor}]
            dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $value}]
        } elseif {$part eq "*RES" && [llength $fields] == 4 && [string is double -strict [lindex $fields 3]]} {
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
    if {$section eq "net"} {
        error "$path: net $net has no *END"
    }
    return $result
}

# Total capacitance in pF of each selected net
proc spef_totals {path selected} {
    set channel [open $path]
    set names [dict create]
    set totals [dict create]
    set c_scale ""
    set in_names 0
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            *C_UNIT {
                if {[lindex $fields 2] ni {PF FF}} { error "$path: capacitance unit [lindex $fields 2]" }
                set c_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "FF" ? 1e-3 : 1.0)}]
            }
            *NAME_MAP { set in_names 1 }
            *D_NET {
                set in_names 0
                set name [lindex $fields 1]
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                set net [plain $name]
                if {[dict exists $selected $net]} {
                    if {$c_scale eq "" || ![string is double -strict [lindex $fields 2]]} {
                        error "$path: unparsed line $line"
                    }
                    dict set totals $net [expr {[lindex $fields 2] * $c_scale}]
                }
            }
            default {
                if {$in_names && [llength $fields] == 2 && [string index [lindex $fields 0] 0] eq "*"} {
                    dict set names [lindex $fields 0] [lindex $fields 1]
                }
            }
        }
    }
    close $channel
    return $totals
}

if {[catch {
    set estimated [read_spef [file join $work_dir estimated.spef] $selected $pin_caps]
    set extracted [read_spef $spef_path $selected $pin_caps]
} message]} {
    verdict 0 $message
}

# ---------------------------------------------------------------------------
# Delay per layer
# ---------------------------------------------------------------------------

proc percentile {values share} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set position [expr {$share * ($count - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($count - 1, $low + 1)}]
    set weight [expr {$position - $low}]
    expr {(1.0 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}
}

# Layer that carries at least half of a length, else mixed; lengths are in
# the order of routing_layers.
proc main_layer {lengths} {
    set total [tcl::mathop::+ {*}$lengths]
    foreach layer $::signal_layers {
        if {$total > 0.0 && [lindex $lengths [lsearch -exact $::routing_layers $layer]] >= 0.5 * $total} {
            return $layer
        }
    }
    return mixed
}

# Each net is judged under its main layer as routed. The main layer on the
# global routes, which the estimate saw, is reported beside it.
set ratios [dict create]
set global_ratios [dict create]
set unmatched 0

# Per layer: global over routed length of each net, and the length on the
# layer itself in both, which show how far the global routes were followed
set length_ratios [dict create]
set on_layer [dict create]
foreach layer $signal_layers {
    dict set on_layer $layer {0.0 0.0}
}
foreach {name parasitics} [list estimated.spef $estimated [file tail $spef_path] $extracted] {
    set missing [lmap net [dict keys $selected] { if {[dict exists $parasitics $net]} continue; set net }]
    if {[llength $missing]} {
        verdict 0 "[llength $missing] routed nets are not in $name, first [lindex $missing 0]"
    }
}
set channel [open [file join $work_dir delays.txt] w]
puts $channel "net routed_layer global_layer estimated_ps extracted_ps"
dict for {net values} $selected {
    set estimated_delay [lindex [dict get $estimated $net] 2]
    set extracted_delay [lindex [dict get $extracted $net] 2]
    if {$estimated_delay <= 0.0 || $extracted_delay <= 0.0} {
        incr unmatched
        continue
    }
    set group [main_layer [lrange $values 0 [llength $routing_layers]-1]]
    set global_group [expr {[dict exists $global_lengths $net] ? [main_layer [dict get $global_lengths $net]] : "none"}]
    set ratio [expr {$estimated_delay / $extracted_delay}]
    dict lappend ratios $group $ratio
    dict lappend global_ratios $global_group $ratio
    if {[dict exists $global_lengths $net] && $group ne "mixed"} {
        set routed [lrange $values 0 [llength $routing_layers]-1]
        set global [dict get $global_lengths $net]
        set position [lsearch -exact $routing_layers $group]
        dict lappend length_ratios $group [expr {[tcl::mathop::+ {*}$global] / [tcl::mathop::+ {*}$routed]}]
        dict set on_layer $group [list \
            [expr {[lindex [dict get $on_layer $group] 0] + [lindex $global $position]}] \
            [expr {[lindex [dict get $on_layer $group] 1] + [lindex $routed $position]}]]
    }
    puts $channel [format "%s %s %s %.4g %.4g" $net $group $global_group $estimated_delay $extracted_delay]
}
close $channel

puts [format "%d routed nets over %.0f um, %d of them without a driver or load to time" \
    [dict size $selected] $length_min $unmatched]
if {$unmatched > 0.01 * [dict size $selected]} {
    verdict 0 "$unmatched nets, over 1% of those selected, have no driver or load to time"
}

# Per group: {group nets median 10% 90% spread}, with - where too few nets
proc group_rows {ratios groups} {
    set rows {}
    foreach group $groups {
        set values [expr {[dict exists $ratios $group] ? [dict get $ratios $group] : {}}]
        if {[llength $values] < $::layer_nets_min} {
            lappend rows [list $group [llength $values] - - - -]
            continue
        }
        set spread [percentile [lmap value $values { expr {abs($value - 1.0)} }] 0.9]
        lappend rows [list $group [llength $values] [percentile $values 0.5] \
            [percentile $values 0.1] [percentile $values 0.9] $spread]
    }
    return $rows
}

set failed {}
set summary {}
foreach row [group_rows $ratios [concat $signal_layers mixed]] {
    lassign $row group count middle low high spread
    if {$middle eq "-"} {
        set state [expr {$group eq "mixed" ? "n/a" : "FAIL"}]
        puts [format "%-6s %5d nets, too few to judge  %s" $group $count $state]
    } else {
        set state [expr {$group eq "mixed" ? "n/a" : (abs($middle - 1.0) <= $tolerance ? "PASS" : "FAIL")}]
        puts [format "%-6s %5d nets  estimated/extracted delay: median %.3f, 10%% %.3f, 90%% %.3f, 90%% of |ratio-1| %.3f  %s" \
            $group $count $middle $low $high $spread $state]
    }
    set length_share -
    set layer_share -
    if {[dict exists $length_ratios $group]} {
        set length_share [percentile [dict get $length_ratios $group] 0.5]
        lassign [dict get $on_layer $group] global_on routed_on
        set layer_share [expr {$routed_on > 0.0 ? $global_on / $routed_on : 0.0}]
        puts [format "%-6s        global over routed length: median %.3f; on %s itself %.3f" $group $length_share $group $layer_share]
    }
    lappend summary [concat $row [list $state $length_share $layer_share]]
    if {$state eq "FAIL"} {
        lappend failed [expr {$middle eq "-" ? "$group with $count nets" : [format "%s at %.3f" $group $middle]}]
    }
}
set global_summary [group_rows $global_ratios [concat $signal_layers mixed]]

# Every judged net together: the share of extracted delay that the estimate
# on the global routes misses at the 10th percentile sets the stage margins.
set all_ratios [concat {*}[dict values $ratios]]
set pooled [list [percentile $all_ratios 0.1] [percentile $all_ratios 0.5] [percentile $all_ratios 0.9]]
puts [format "all    %5d nets on the global routes: median %.3f, 10%% %.3f, 90%% %.3f" \
    [llength $all_ratios] [lindex $pooled 1] [lindex $pooled 0] [lindex $pooled 2]]
foreach row $global_summary {
    lassign $row group count middle low high spread
    if {$middle ne "-"} {
        puts [format "%-6s %5d nets on the global routes: median %.3f, 10%% %.3f, 90%% %.3f" $group $count $middle $low $high]
    }
}

# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------

# Least squares of y on the columns of x, by the normal equations with the
# columns scaled to unit length; rows are {x y}.
proc least_squares {rows} {
    set size [llength [lindex $rows 0 0]]
    set scale [lrepeat $size 0.0]
    foreach row $rows {
        set index 0
        foreach value [lindex $row 0] {
            lset scale $index [expr {[lindex $scale $index] + $value * $value}]
            incr index
        }
    }
    set scale [lmap value $scale { expr {$value > 0.0 ? 1.0 / sqrt($value) : 1.0} }]
    set normal [lrepeat $size [lrepeat $size 0.0]]
    set right [lrepeat $size 0.0]
    foreach row $rows {
        lassign $row inputs target
        set inputs [lmap value $inputs factor $scale { expr {$value * $factor} }]
        for {set i 0} {$i < $size} {incr i} {
            set input [lindex $inputs $i]
            if {$input == 0.0} {
                continue
            }
            lset right $i [expr {[lindex $right $i] + $input * $target}]
            for {set j 0} {$j < $size} {incr j} {
                lset normal $i $j [expr {[lindex $normal $i $j] + $input * [lindex $inputs $j]}]
            }
        }
    }
    set matrix {}
    for {set i 0} {$i < $size} {incr i} {
        lappend matrix [concat [lindex $normal $i] [list [lindex $right $i]]]
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12} {
            error "the fit is singular"
        }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} {
                continue
            }
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set k $column} {$k <= $size} {incr k} {
                lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
            }
        }
    }
    set solution {}
    for {set i 0} {$i < $size} {incr i} {
        lappend solution [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i] * [lindex $scale $i]}]
    }
    return $solution
}

# Placement and the clock tree estimate on Steiner trees. At 1e-3 pF per um
# of tree a net's total gives its tree length; the clock trunks, which the
# estimate prices by the per-layer values in use, keep their total when the
# unit doubles.
set unit 1e-3
if {[catch {
    set unit_totals [spef_totals [file join $work_dir steiner.spef] $selected]
    set double_totals [spef_totals [file join $work_dir steiner_double.spef] $selected]
} message]} {
    verdict 0 $message
}
set tree_lengths [dict create]
set trunks [dict create]
dict for {net total} $unit_totals {
    if {![dict exists $double_totals $net] || ![dict exists $extracted $net] || $total <= 0.0} {
        continue
    }
    set double [dict get $double_totals $net]
    if {abs($double - $total) <= 1e-3 * $total} {
        dict set trunks $net $total
    } elseif {abs($double - 2.0 * $total) <= 2e-3 * $total} {
        dict set tree_lengths $net [expr {$total / $unit}]
    } else {
        verdict 0 "net $net reads $total pF at the unit and $double pF at twice it"
    }
}
if {[dict size $tree_lengths] < $layer_nets_min || [dict size $trunks] < $layer_nets_min} {
    verdict 0 "[dict size $tree_lengths] tree nets and [dict size $trunks] clock trunks, too few to fit"
}

# Tree nets: capacitance per um of tree by least squares. Clock trunks: a
# factor on the per-layer values, from the totals.
set rows {}
dict for {net length} $tree_lengths {
    lappend rows [list [list $length] [lindex [dict get $extracted $net] 0]]
}
if {[catch {set tree_capacitance [lindex [least_squares $rows] 0]} message]} {
    verdict 0 $message
}
set trunk_estimated 0.0
set trunk_extracted 0.0
dict for {net total} $trunks {
    set trunk_estimated [expr {$trunk_estimated + $total}]
    set trunk_extracted [expr {$trunk_extracted + [lindex [dict get $extracted $net] 0]}]
}
set trunk_capacitance [expr {$trunk_extracted / $trunk_estimated}]

# Clock trunk resistance: the factor that brings their median Elmore delay,
# with the fitted capacitance, to that of extraction. It is close, not
# exact, since the resistance of the vias at a trunk's pins stays. Tree
# nets take no fitted resistance: the estimate prices a long one by the
# per-layer values and a short one by a value that hardly counts.
set factors [dict create]
dict for {net total} $trunks {
    dict set factors $net $trunk_capacitance
}
proc delay_ratios {parasitics nets} {
    set values {}
    foreach net $nets {
        set estimated_delay [lindex [dict get $parasitics $net] 2]
        set extracted_delay [lindex [dict get $::extracted $net] 2]
        if {$estimated_delay > 0.0 && $extracted_delay > 0.0} {
            lappend values [expr {$estimated_delay / $extracted_delay}]
        }
    }
    return $values
}
proc capacitance_ratios {parasitics nets} {
    lmap net $nets { expr {[lindex [dict get $parasitics $net] 0] / [lindex [dict get $::extracted $net] 0]} }
}
if {[catch {
    set unit_parasitics [read_spef [file join $work_dir steiner.spef] $selected $pin_caps $factors]
    set placement [read_spef [file join $work_dir placement.spef] $selected $pin_caps]
} message]} {
    verdict 0 $message
}
set trunk_resistance [expr {1.0 / [percentile [delay_ratios $unit_parasitics [dict keys $trunks]] 0.5]}]
puts [format "Steiner fit: tree nets %.4e pF/um of tree over %d nets, clock trunks x %.3f and x %.3f over %d" \
    $tree_capacitance [dict size $tree_lengths] $trunk_capacitance $trunk_resistance [dict size $trunks]]

# The flow's estimate on placed nets against extraction. The median
# capacitance, the load that repair and the clock tree see, is judged like
# a layer's delay; the delay is reported.
set placement_rows {}
foreach {kind nets} [list tree [dict keys $tree_lengths] trunk [dict keys $trunks]] {
    set capacitance [percentile [capacitance_ratios $placement $nets] 0.5]
    set delays [delay_ratios $placement $nets]
    set middle [percentile $delays 0.5]
    set state [expr {abs($capacitance - 1.0) <= $tolerance ? "PASS" : "FAIL"}]
    lappend placement_rows [list $kind [llength $nets] $capacitance $middle [percentile $delays 0.1] [percentile $delays 0.9] $state]
    puts [format "%-6s %5d nets on the placement estimate: capacitance median %.3f  %s; delay median %.3f, 10%% %.3f, 90%% %.3f" \
        $kind [llength $nets] $capacitance $state $middle [percentile $delays 0.1] [percentile $delays 0.9]]
    if {$state eq "FAIL"} {
        lappend failed [format "placement %s nets at capacitance %.3f" $kind $capacitance]
    }
}

# Layers and via layers that the selected nets use enough to be fitted
set totals [lrepeat [llength [concat $routing_layers $cut_layers]] 0.0]
dict for {net values} $selected {
    set totals [lmap total $totals value $values { expr {$total + $value} }]
}
set fit_layers {}
set fit_cuts {}
foreach name [concat $routing_layers $cut_layers] total $totals {
    if {$name in $routing_layers && $total >= $fit_length_min} {
        lappend fit_layers $name
    } elseif {$name in $cut_layers && $total >= $fit_vias_min} {
        lappend fit_cuts $name
    }
}
set layer_columns [lmap name $fit_layers { lsearch -exact $routing_layers $name }]
set cut_columns [lmap name $fit_cuts { expr {[llength $routing_layers] + [lsearch -exact $cut_layers $name]} }]

# Extracted capacitance in pF on length per layer in um; extracted
# resistance in ohm on length per layer and vias per cut layer. With -fit
# global the capacitance is fitted on the lengths of the global routes, on
# which the stages estimate, so that their excess length and detours enter
# the values. The resistance stays on routed lengths and vias, which the
# global routes do not count.
set cap_rows {}
set res_rows {}
dict for {net values} $selected {
    if {![dict exists $extracted $net]} {
        continue
    }
    lassign [dict get $extracted $net] capacitance resistance
    set lengths [lmap column $layer_columns { lindex $values $column }]
    set vias [lmap column $cut_columns { lindex $values $column }]
    lappend res_rows [list [concat $lengths $vias] $resistance]
    if {$fit_lengths eq "global"} {
        if {![dict exists $global_lengths $net]} {
            continue
        }
        set lengths [lmap column $layer_columns { lindex [dict get $global_lengths $net] $column }]
    }
    lappend cap_rows [list $lengths $capacitance]
}

# Global over routed length of every selected net together, per layer
set excess [dict create]
foreach layer $signal_layers {
    set position [lsearch -exact $routing_layers $layer]
    set global_total 0.0
    set routed_total 0.0
    dict for {net values} $selected {
        if {[dict exists $global_lengths $net]} {
            set global_total [expr {$global_total + [lindex [dict get $global_lengths $net] $position]}]
            set routed_total [expr {$routed_total + [lindex $values $position]}]
        }
    }
    if {$routed_total <= 0.0} {
        verdict 0 "no routed length on $layer"
    }
    dict set excess $layer [expr {$global_total / $routed_total}]
}
puts "global over routed length per layer: [join [lmap {layer value} $excess { format {%s %.3f} $layer $value }] {, }]"
if {[catch {
    set cap_fit [least_squares $cap_rows]
    set res_fit [least_squares $res_rows]
} message]} {
    verdict 0 $message
}

# Share of each net's extracted value that the fit misses
proc misfit {rows solution} {
    set errors {}
    foreach row $rows {
        lassign $row inputs target
        set model [tcl::mathop::+ {*}[lmap value $inputs factor $solution { expr {$value * $factor} }]]
        lappend errors [expr {$target > 0.0 ? abs($model - $target) / $target : 1.0}]
    }
    return $errors
}
set cap_misfit [misfit $cap_rows $cap_fit]
set res_misfit [misfit $res_rows $res_fit]
puts [format "fit over %d nets: capacitance within %.1f%% of extraction at the median and %.1f%% at 90%%, resistance %.1f%% and %.1f%%" \
    [llength $cap_rows] [expr {100 * [percentile $cap_misfit 0.5]}] [expr {100 * [percentile $cap_misfit 0.9]}] \
    [expr {100 * [percentile $res_misfit 0.5]}] [expr {100 * [percentile $res_misfit 0.9]}]]

# Fitted values in pF and kilohm, beside the kit's and those in use
set fitted {}
foreach name $fit_layers capacitance $cap_fit resistance [lrange $res_fit 0 [llength $fit_layers]-1] {
    lappend fitted [list $name layer $capacitance [expr {$resistance / 1e3}]]
}
foreach name $fit_cuts resistance [lrange $res_fit [llength $fit_layers] end] {
    lappend fitted [list $name via - [expr {$resistance / 1e3}]]
}
foreach entry $fitted {
    lassign $entry name kind capacitance resistance
    lassign [dict get $kit $name] kit_capacitance kit_resistance
    lassign [dict get $in_use $name] used_capacitance used_resistance
    if {$kind eq "layer"} {
        puts [format "%-5s fit: %.4e pF/um (kit x %.3f, in use x %.3f), %.4e kohm/um (kit x %.3f, in use x %.3f)" $name \
            $capacitance [expr {$capacitance / $kit_capacitance}] [expr {$capacitance / $used_capacitance}] \
            $resistance [expr {$resistance / $kit_resistance}] [expr {$resistance / $used_resistance}]]
    } else {
        puts [format "%-5s fit: %.4e kohm a cut (kit x %.3f, in use x %.3f)" $name \
            $resistance [expr {$resistance / $kit_resistance}] [expr {$resistance / $used_resistance}]]
    }
}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set record [file join $work_dir correlation.rst]
set channel [open $record w]
puts $channel ".. Generated by scripts/wire_correlation.tcl; do not edit."
puts $channel ""
puts $channel "Wire correlation"
puts $channel "================"
puts $channel ""
puts $channel ":Database: $database"
puts $channel ":Run: [expr {$run_name eq "" ? "-" : $run_name}]"
puts $channel ":Extraction: $spef_path"
puts $channel ":Nets: [dict size $selected] routed nets over [format %.0f $length_min] um"
puts $channel ":Fit lengths: $fit_lengths"
puts $channel ":Route excess: [join [lmap {layer value} $excess { format {%s %.4f} $layer $value }]]"
puts $channel [format ":Misfit: capacitance %.4f %.4f resistance %.4f %.4f" \
    [percentile $cap_misfit 0.5] [percentile $cap_misfit 0.9] [percentile $res_misfit 0.5] [percentile $res_misfit 0.9]]
puts $channel [format ":Estimate: delay ratio %.4f %.4f %.4f" {*}$pooled]
puts $channel [format ":Steiner fit: tree capacitance %.4e trunk capacitance %.4f resistance %.4f" \
    $tree_capacitance $trunk_capacitance $trunk_resistance]
puts $channel ":Placement estimate: [join [lmap row $placement_rows { format {%s capacitance %.4f delay %.4f} {*}[lrange $row 0 0] {*}[lrange $row 2 3] }]]"
puts $channel ""
puts $channel "The estimate on the global routes with the technology set-up's RC is compared"
puts $channel "with extraction by the kit's max rules. Delay is the Elmore delay to the"
puts $channel "farthest load, pin capacitance included. A net counts under the signal layer"
puts $channel "that carries at least half of its length. The Estimate field gives the 10th"
puts $channel "percentile, median and 90th percentile of the ratio over every net together."
puts $channel ""
puts $channel "GR length is the median of each net's global over routed length, and GR on"
puts $channel "layer the global routes' length on the layer over the routed length on it."
puts $channel ""
set rule [format "%-6s  %5s  %7s  %7s  %7s  %9s  %5s  %9s  %11s" ====== ===== ======= ======= ======= ========= ===== ========= ===========]
puts $channel $rule
puts $channel [format "%-6s  %5s  %7s  %7s  %7s  %9s  %5s  %9s  %11s" Layer Nets Median "10%" "90%" "|r-1| 90%" State "GR length" "GR on layer"]
puts $channel $rule
foreach entry $summary {
    lassign $entry group count middle low high spread state length_share layer_share
    set shares [lmap value [list $length_share $layer_share] { if {$value eq "-"} { string cat - } else { format %.3f $value } }]
    if {$middle eq "-"} {
        puts $channel [format "%-6s  %5d  %7s  %7s  %7s  %9s  %5s  %9s  %11s" $group $count - - - - $state {*}$shares]
    } else {
        puts $channel [format "%-6s  %5d  %7.3f  %7.3f  %7.3f  %9.3f  %5s  %9s  %11s" $group $count $middle $low $high $spread $state {*}$shares]
    }
}
puts $channel $rule
puts $channel ""
puts $channel "The same ratios by the layer that carries at least half of each net's length"
puts $channel "on the global routes, on which the estimate was made:"
puts $channel ""
set rule [format "%-6s  %5s  %7s  %7s  %7s  %9s" ====== ===== ======= ======= ======= =========]
puts $channel $rule
puts $channel [format "%-6s  %5s  %7s  %7s  %7s  %9s" Layer Nets Median "10%" "90%" "|r-1| 90%"]
puts $channel $rule
foreach entry $global_summary {
    lassign $entry group count middle low high spread
    if {$middle eq "-"} {
        puts $channel [format "%-6s  %5d  %7s  %7s  %7s  %9s" $group $count - - - -]
    } else {
        puts $channel [format "%-6s  %5d  %7.3f  %7.3f  %7.3f  %9.3f" $group $count $middle $low $high $spread]
    }
}
puts $channel $rule
puts $channel ""
puts $channel "Placement and the clock tree estimate on Steiner trees, with the values of"
puts $channel "set_rc_placement.tcl. Tree nets take one capacitance per um of tree, and"
puts $channel "clock trunks, which the estimate prices by the per-layer values, take factors"
puts $channel "on those. The table compares that estimate with extraction, as the median"
puts $channel "ratio of capacitance, which is judged, and the ratios of delay."
puts $channel ""
set rule [format "%-6s  %5s  %11s  %7s  %7s  %7s  %5s" ====== ===== =========== ======= ======= ======= =====]
puts $channel $rule
puts $channel [format "%-6s  %5s  %11s  %7s  %7s  %7s  %5s" Nets Count Capacitance Median "10%" "90%" State]
puts $channel $rule
foreach row $placement_rows {
    puts $channel [format "%-6s  %5d  %11.3f  %7.3f  %7.3f  %7.3f  %5s" {*}$row]
}
puts $channel $rule
puts $channel ""
puts $channel [format "Fitted on these nets: tree nets %.4e pF per um of tree, by least squares on" $tree_capacitance]
puts $channel [format "the tree length, and clock trunks x %.3f on capacitance, from the totals, and" $trunk_capacitance]
puts $channel [format "x %.3f on resistance, to the median delay." $trunk_resistance]
puts $channel ""
puts $channel "Least-squares fit of each net's extracted capacitance on its $fit_lengths length per"
puts $channel "layer, and of its extracted resistance on its routed length and vias per cut"
puts $channel "layer. Route excess is the global over routed length of every net together. Values are in pF and kilohm, per um on a layer and per cut on a via"
puts $channel "layer. The fit meets the median net's capacitance within"
puts $channel [format "%.1f%% and its resistance within %.1f%%." \
    [expr {100 * [percentile $cap_misfit 0.5]}] [expr {100 * [percentile $res_misfit 0.5]}]]
puts $channel ""
set rule [format "%-5s  %-5s  %10s  %10s  %10s  %10s  %10s  %10s" ===== ===== ========== ========== ========== ========== ========== ==========]
puts $channel $rule
puts $channel [format "%-5s  %-5s  %10s  %10s  %10s  %10s  %10s  %10s" Name Kind "Fitted C" "Fitted R" "Kit C" "Kit R" "In use C" "In use R"]
puts $channel $rule
foreach entry $fitted {
    lassign $entry name kind capacitance resistance
    lassign [dict get $kit $name] kit_capacitance kit_resistance
    lassign [dict get $in_use $name] used_capacitance used_resistance
    if {$kind eq "layer"} {
        puts $channel [format "%-5s  %-5s  %10.4e  %10.4e  %10.4e  %10.4e  %10.4e  %10.4e" $name $kind \
            $capacitance $resistance $kit_capacitance $kit_resistance $used_capacitance $used_resistance]
    } else {
        puts $channel [format "%-5s  %-5s  %10s  %10.4e  %10s  %10.4e  %10s  %10.4e" $name $kind \
            - $resistance - $kit_resistance - $used_resistance]
    }
}
puts $channel $rule
close $channel
puts "record: $record"

if {[llength $failed]} {
    verdict 0 "estimated delay off by more than [expr {int($tolerance * 100)}]% on [join $failed {, }]"
}
verdict 1
