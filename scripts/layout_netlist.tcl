# ===========================================================================
# layout_netlist.tcl  Verilog netlist of a layout, for simulation
# ===========================================================================

source [file join [file dirname [info script]] check_setup.tcl]

read_corner typical
read_layout [setting POWER_DEF ""]

# Fill, tap and decap cells have no Liberty view and nothing to simulate.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[get_lib_cells -quiet */$master] eq ""} {
        lappend physical $master
    }
}
puts "left out, no Liberty view: [join $physical {, }]"
write_verilog -remove_cells $physical [setting POWER_NETLIST_OUT netlist.v]
