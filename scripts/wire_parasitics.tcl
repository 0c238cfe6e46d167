# ===========================================================================
# wire_parasitics.tcl  estimated and extracted parasitics of a routed design
# ===========================================================================

# Writes into CHECK_OUT: estimated.spef (the flow's estimate on the global
# routes with the per-layer RC of the technology set-up), extracted.spef
# (the kit's max rules on the detailed routes), lengths.txt (routed length
# per layer of every net) and pin_caps.txt (input pin capacitance by cell).

source [file join [file dirname [info script]] check_setup.tcl]

set database [setting CHECK_DB ""]
set out_dir [setting CHECK_OUT build/checks/wire_correlation]
if {$database eq "" || ![file exists $database]} {
    error "no routed database: set CHECK_DB to the routed stage's .odb"
}
file mkdir $out_dir

read_corner slow
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_tcl
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    error "$database holds no global routes to estimate from"
}
if {![is_routed [ord::get_db_block]]} {
    error "$database holds no detailed routes to extract"
}

# Estimate, as the stages through global route make it
estimate_parasitics -global_routing -spef_file [file join $out_dir estimated.spef]

# Extraction of the detailed routes at the slow corner, whose RC the flow's values stand for
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_max)
write_spef [file join $out_dir extracted.spef]

report_wire_length -net [get_nets *] -detailed_route -verbose -file [file join $out_dir lengths.txt]

# Input pin capacitance, which neither file holds
set channel [open [file join $out_dir pin_caps.txt] w]
foreach cell [get_lib_cells */*] {
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input"} {
            puts $channel "[get_name $cell] [get_name $pin] [get_property $pin capacitance]"
        }
    }
}
close $channel

# The technology set-up's values, as the estimate took them
set channel [open [file join $out_dir layer_rc.txt] w]
set source_channel [open $rc_tcl]
foreach line [split [read $source_channel] "\n"] {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer capacitance resistance]} {
        puts $channel "$layer $capacitance $resistance"
    }
}
close $source_channel
close $channel
puts "wire_parasitics: written to $out_dir"
