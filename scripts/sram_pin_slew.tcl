# ===========================================================================
# sram_pin_slew.tcl  best slew at an SRAM address pin, slow corner
# ===========================================================================

# Each buffer and inverter that the flow may use drives addr0[0] of the
# kit's SRAM view alone, with no wire and an ideal input edge, at the slow
# corner. The slowest of rise and fall is the best slew that a driver of the
# pin can reach.

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set work_dir [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/sram_pin_slew"}]
set pin      [expr {[info exists ::env(SRAM_PIN)] ? $::env(SRAM_PIN) : "addr0[0]"}]
file mkdir $work_dir

source [file join $tech_dir kit.tcl]
set dont_use {}
set channel [open [file join $tech_dir dont_use.txt]]
foreach line [split [read $channel] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
        lappend dont_use {*}$line
    }
}
close $channel

read_lef $tech(tech_lef)
read_lef $tech(cell_lef_run)
read_lef [file join $tech_dir [file rootname [file tail $tech(sram_lib_run)]].lef]
read_liberty $tech(lib_slow)
read_liberty $tech(sram_lib)

# Candidate drivers
set drivers {}
foreach cell [get_lib_cells */sky130_fd_sc_hd__*] {
    set name [get_name $cell]
    if {![regexp {__(clk)?(buf|inv|bufbuf)_([0-9]+)$} $name -> - - strength] || $strength < 4} {
        continue
    }
    set barred 0
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            set barred 1
        }
    }
    if {!$barred} {
        lappend drivers $name
    }
}
if {[llength $drivers] == 0} {
    puts "sram_pin_slew: FAIL no driver found in $tech(lib_slow)"
    exit 1
}

# One netlist with every driver on its own SRAM
set sram [file rootname [file tail $tech(sram_lib)]]
regsub {_TT_.*$} $sram {} sram
set text "module sram_pin_slew ([join [lmap d $drivers {format "input in_%s" $d}] ", "]);\n"
foreach driver $drivers {
    append text "  wire net_$driver;\n"
    append text "  $driver u_$driver (.A(in_$driver), .[expr {[string match *inv* $driver] ? "Y" : "X"}](net_$driver));\n"
    append text "  $sram u_sram_$driver (.[lindex [split $pin {[}] 0](\{8'b0, net_$driver\}));\n"
}
append text "endmodule\n"
set netlist [file join $work_dir sram_pin_slew.v]
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel

read_verilog $netlist
link_design sram_pin_slew

# The driver's own input edge, from ideal to that of a flop's output
foreach edge {0 0.05 0.10 0.20} {
    set_input_transition $edge [all_inputs]
    set best ""
    foreach driver $drivers {
        set target [get_pins u_sram_$driver/$pin]
        set slew [expr {max([get_property $target slew_max_rise], [get_property $target slew_max_fall])}]
        puts [format "input edge %.2f ns  driver %-28s %s slew %.4f ns" $edge $driver $pin $slew]
        if {$best eq "" || $slew < [lindex $best 1]} {
            set best [list $driver $slew]
        }
    }
    lassign $best driver slew
    puts [format "best at input edge %.2f ns: %s, %.4f ns at %s" $edge $driver $slew $pin]
}
