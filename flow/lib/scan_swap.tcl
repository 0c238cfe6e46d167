# ===========================================================================
# scan_swap.tcl  scan flip-flops and the scan enable tree
# ===========================================================================

# Sourced by the placement script on the floorplanned design.

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Flip-flops and their twins
# ---------------------------------------------------------------------------

# Every D flip-flop of the kit has a scan twin of the same drive and the same
# pins, with SCD and SCE added (dfrtp_2 to sdfrtp_2, dfbbp_1 to sdfbbp_1).
set flops {}
set twins [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> base]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "$master on [$inst getName] has no scan twin in the kit"
    }
    dict set twins $master $twin
    lappend flops $inst
}
if {[llength $flops] == 0} {
    error "no flip-flop to swap"
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The twin takes the flop's name and signal nets. Until the chains are
# stitched, each SCD is looped from the flop's own Q, which holds the flop in
# shift and adds no cell and no tie net.
set scan_enables {}
set counts [dict create]
foreach inst $flops {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set twin   [dict get $twins $master]
    set nets   [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set net [odb::dbNet_create $block "${name}_Q"]
        [$inst findITerm Q] connect $net
        dict set nets Q $net
    }
    [$inst findITerm SCD] connect [dict get $nets Q]
    lappend scan_enables [list $name [$inst findITerm SCE]]
    dict incr counts "$master [$twin getName]"
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# Before placement the tree follows the instance names, so that each leaf
# serves the bits of one register or its neighbours. The stitch after global
# placement rebuilds it by location; repair sizes it.
set enable_fanout 20
set enable_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set enable_root   [$db findMaster sky130_fd_sc_hd__buf_8]

set loads {}
foreach entry [lsort -dictionary -index 0 $scan_enables] {
    lappend loads [lindex $entry 1]
}
set level 0
set buffers 0
while {[llength $loads] > $enable_fanout} {
    set next {}
    for {set first 0} {$first < [llength $loads]} {incr first $enable_fanout} {
        set name "${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $enable_buffer scan_enable_buffer_$name]
        set net [odb::dbNet_create $block scan_enable_$name]
        [$buffer findITerm X] connect $net
        foreach load [lrange $loads $first [expr {$first + $enable_fanout - 1}]] {
            $load connect $net
        }
        lappend next [$buffer findITerm A]
        incr buffers
    }
    set loads $next
    incr level
}
set root [odb::dbInst_create $block $enable_root scan_enable_root]
set net [odb::dbNet_create $block scan_enable_tree]
[$root findITerm X] connect $net
foreach load $loads {
    $load connect $net
}
[$root findITerm A] connect [[$block findBTerm scan_en] getNet]
incr buffers

# New cells join the supply nets
global_connect

# A destroyed flop takes the exceptions on its pins with it, the bounds on
# the synchronizers' first stages among them, so constraints that were read
# before the swap are read again.
if {[llength [all_clocks]] > 0} {
    if {[info exists timing_corners] && [llength $timing_corners] > 1} {
        read_mode_constraints
    } else {
        read_sdc $sdc_file
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

dict for {pair count} [lsort -stride 2 -index 0 $counts] {
    lassign $pair from to
    puts [format "scan swap  %-28s -> %-29s %6d" $from $to $count]
}
puts [format "scan swap  %d flip-flops, %d scan enable buffers in %d levels" \
    [llength $flops] $buffers [expr {$level + 1}]]
