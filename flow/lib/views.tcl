# ===========================================================================
# views.tcl  hand-off views of the block, one session each
# ===========================================================================

# VIEW_SESSION is slow, typical or fast (SPEF and Liberty of the func mode
# at that corner), func or shift (that mode's SDC), or abstract (LEF and
# netlists).
set view_session [expr {[info exists ::env(VIEW_SESSION)] ? $::env(VIEW_SESSION) : ""}]
if {$view_session ni {slow typical fast func shift abstract}} {
    error "views.tcl: VIEW_SESSION must be slow, typical, fast, func, shift or abstract, not '$view_session'"
}

# One corner a session. With several loaded, the fast model took the slow
# clock-to-output, which would hide hold misses at the top.
set view_corner [expr {$view_session in {typical fast} ? $view_session : "slow"}]
set timing_corners [list $view_corner]

# settings.tcl knows the slow and fast views only, so the typical one is
# named from the kit file before it reads the corner's view.
if {$view_corner eq "typical"} {
    source [file join [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}] kit.tcl]
    set typical_lib $tech(lib_typical)
}
source [file join [file dirname [info script]] settings.tcl]
set rcx_rules(typical) $tech(rcx_nom)
set_thread_count [setting THREADS 4]

set views_dir [setting VIEWS_DIR [file join $layout_dir views]]
file mkdir $views_dir
set final_db [stage_path final $design_name.odb]
read_db $final_db

# ===========================================================================
# Timing views: SPEF and Liberty of one corner
# ===========================================================================

if {$view_session in {slow typical fast}} {
    set spef [file join $views_dir $design_name.$view_corner.spef]
    extract_parasitics -ext_model_file $rcx_rules($view_corner)
    write_spef $spef
    read_spef $spef

    # Model constraints: the mode's SDC files without set_driving_cell. The
    # model writer would count the SDC's port driver into every arc, and the
    # top brings its own drivers.
    set model_sdc_dir [file join $views_dir model_sdc]
    file mkdir $model_sdc_dir
    set dropped 0
    foreach path [glob [file join [file dirname $sdc_file] *.sdc]] {
        set channel [open $path]
        set lines [split [read $channel] "\n"]
        close $channel
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        incr dropped [expr {[llength $lines] - [llength $kept]}]
        set channel [open [file join $model_sdc_dir [file tail $path]] w]
        puts -nonewline $channel [join $kept "\n"]
        close $channel
    }
    if {$dropped == 0} {
        error "views.tcl: no set_driving_cell line in the SDC files of [file dirname $sdc_file]"
    }
    set sdc_file [file join $model_sdc_dir [file tail $sdc_file]]
    puts "model constraints: $sdc_file, $dropped set_driving_cell lines left out"

    # The parasitics come first, since the SDC takes each port budget's
    # reference pin from the routed clock arrival, and again behind it, as
    # the final stage reads them.
    set ::clock_tree_built 1
    load_timing
    set_propagated_clock [all_clocks]
    read_spef $spef

    # Each input of a gate is timed on its own, as sign-off's timer times
    # it. The router's default takes inputs that carry one signal as
    # switching together, which gave host_out_ready's slow model a hold arc
    # 56 ps above flat timing on layout run L27 (runs/r09_views.rst).
    gate_inputs_one_by_one
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    foreach clock {clk sample_clk} {
        puts [format "mean clock arrival %-10s %.3f ns" $clock [mean_clock_arrival $clock]]
    }

    # Ports whose worst path starts or ends at an SRAM
    set macros [get_cells -hierarchical -filter "ref_name == [lindex $macro_masters 0]" *]
    set sram_ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk sample_clk}} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -to $macros -path_delay min_max -group_path_count 1]
        } else {
            set paths [find_timing_paths -from $macros -to $port -path_delay min_max -group_path_count 1]
        }
        if {[llength $paths]} {
            lappend sram_ports $name
        }
    }
    set worst [lindex [find_timing_paths -path_delay max -path_group clk -group_path_count 1] 0]
    set worst_pins [lmap point [get_property $worst points] {get_full_name [get_property $point pin]}]
    set period_on_sram [expr {[lsearch -glob $worst_pins *u_macro/*] >= 0}]
    puts "ports with a path to or from an SRAM: [llength $sram_ports] $sram_ports"
    puts "worst clk path through an SRAM: $period_on_sram"

    # Estimate note, carried as the library's comment
    set note "Written from [file tail $final_db] at the corner of [file tail [set ${view_corner}_lib]] with\
        [file tail $spef]. The SRAM macros have a typical view only, which this corner takes with\
        the SDC's derate of 10%, so every figure of a path that starts or ends at an SRAM is an estimate."
    if {[llength $sram_ports]} {
        append note " Ports with such paths: [join $sram_ports {, }]."
    } else {
        append note " No port has such a path."
    }
    if {$period_on_sram} {
        append note " The minimum period of clk rests on an SRAM path and is an estimate."
    }

    # The note goes in last, so that a session that fails leaves no Liberty.
    set lib [file join $views_dir $design_name.$view_corner.lib]
    write_timing_model -library_name ${design_name}_$view_corner $lib.written
    set channel [open $lib.written]
    set text [read $channel]
    close $channel
    if {[regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$note\" ;" text] == 0 &&
        [regsub {(library\s*\([^)]*\)\s*\{)} $text "\\1\n  comment : \"$note\" ;" text] == 0} {
        error "views.tcl: no library group in $lib.written"
    }
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    file delete $lib.written
}

# ===========================================================================
# Constraints of one mode
# ===========================================================================

# Read as sign-off reads them, behind the slow corner's parasitics, so that
# each port budget takes its reference pin from the routed clock tree.
if {$view_session in {func shift}} {
    read_spef [file join $views_dir $design_name.slow.spef]
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $view_session]
    set_propagated_clock [all_clocks]
    read_spef [file join $views_dir $design_name.slow.spef]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_sdc [file join $views_dir $design_name.$view_session.sdc]
}

# ===========================================================================
# Netlists and abstract
# ===========================================================================

if {$view_session eq "abstract"} {
    set physical_only {}
    foreach list {fill_cells.txt tap_cell.txt decap_cells.txt diode_cell.txt} {
        lappend physical_only {*}[read_list [file join $tech_dir $list]]
    }
    write_verilog -include_pwr_gnd [file join $views_dir $design_name.physical.v]
    write_verilog -remove_cells $physical_only [file join $views_dir $design_name.v]

    # Every layer that the block uses is closed over the whole die, pins
    # excepted. met5 holds the supply straps, whose pins are their 4 um
    # ends at the west and east edges.
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design_name.lef]
}
