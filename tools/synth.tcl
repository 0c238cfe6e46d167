# ============================================================================
# synth.tcl
# gatesyn script: the block at the slow corner
# ============================================================================

if {[llength $argv] != 4} {
    error "usage: gatesyn tools/synth.tcl DESIGN_JSON SDC TECH_DIR OUT_DIR"
}
lassign $argv design_json sdc_file tech_dir out_dir
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

# design.json as Tcl values: objects become dicts, arrays lists, null an empty string.
proc json_value {text position_name} {
    upvar 1 $position_name position
    regexp {\A\s*} [string range $text $position end] blank
    incr position [string length $blank]
    set head [string index $text $position]
    if {$head eq "\{"} {
        set result {}
        incr position
        while 1 {
            regexp {\A[\s,]*} [string range $text $position end] blank
            incr position [string length $blank]
            if {[string index $text $position] eq "\}"} { incr position; return $result }
            set key [json_value $text position]
            regexp {\A\s*:} [string range $text $position end] colon
            incr position [string length $colon]
            dict set result $key [json_value $text position]
        }
    }
    if {$head eq "\["} {
        set result {}
        incr position
        while 1 {
            regexp {\A[\s,]*} [string range $text $position end] blank
            incr position [string length $blank]
            if {[string index $text $position] eq "\]"} { incr position; return $result }
            lappend result [json_value $text position]
        }
    }
    if {$head eq "\""} {
        if {![regexp {\A"((?:[^"\\]|\\.)*)"} [string range $text $position end] whole body]} {
            error "design.json: unterminated string at $position"
        }
        incr position [string length $whole]
        return [subst -nocommands -novariables $body]
    }
    if {![regexp {\A(?:-?[0-9][0-9.eE+-]*|true|false|null)} [string range $text $position end] word]} {
        error "design.json: unexpected text at $position"
    }
    incr position [string length $word]
    return [expr {$word eq "null" ? "" : $word}]
}

set channel [open $design_json r]
set json_text [read $channel]
close $channel
set position 0
set design [json_value $json_text position]

set top [dict get $design top]
set sources [dict get $design files]
set include_dirs [dict get $design inc]
set defines [expr {[dict exists $design defines] ? [dict get $design defines] : {}}]
if {$top eq "" || ![llength $sources]} {
    error "$design_json names no top or no files"
}

# ----------------------------------------------------------------------------
# Libraries and technology
# ----------------------------------------------------------------------------

set_thread_count 4

source [file join $tech_dir kit.tcl]

# Cell lists of the technology set-up, one cell a line
proc read_list {path} {
    set channel [open $path r]
    set words {}
    foreach line [split [read $channel] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line ne ""} { lappend words {*}$line }
    }
    close $channel
    return $words
}

# The slow corner comes first, since the first library sets the units.
read_liberty $tech(lib_slow)
read_liberty $tech(sram_lib_run)

read_lef $tech(tech_lef) $tech(cell_lef) $tech(sram_lef_run)
flow_source [file join $tech_dir set_rc.tcl]

set barred {}
foreach list {dont_use.txt synth_dont_use.txt hold_cells.txt} {
    lappend barred {*}[read_list [file join $tech_dir $list]]
}
set_dont_use $barred

set tie_cell [read_list [file join $tech_dir tie_cell.txt]]
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO]

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL and never store a complement, so the
# register-by-register checks against the RTL can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

set read_options [list -top $top -ignore_assertions]
foreach directory $include_dirs { lappend read_options -include $directory }
foreach define $defines { lappend read_options -define $define }
read_rtl {*}$read_options {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those whose enable is constant.
set clock_gate [read_list [file join $tech_dir clock_gate.txt]]
set clock_gates [get_cells -hierarchical * -filter "ref_name == $clock_gate"]
puts "synth.tcl: [llength $clock_gates] instantiated clock gates"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# The stage keeps its setup margin in hand, as a share of the shortest period.
source [file join $tech_dir margins.tcl]
set shortest [lindex [lsort -real [lmap clock [all_clocks] { get_property $clock period }]] 0]
set aim [expr {1.0 - $tech(margin,synthesis) / $shortest}]
set_layout_estimate -figures [list aim $aim]
puts [format "synth.tcl: aim at %.3f of %.3f ns" $aim $shortest]

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

synthesize -stages [file join $out_dir stages]

report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_design_area > [file join $out_dir area.txt]
report_checks -path_count 20 > [file join $out_dir timing.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_check_types -violators > [file join $out_dir electrical.txt]
report_self_check > [file join $out_dir self_check.txt]
write_netlist [file join $out_dir $top.v]
