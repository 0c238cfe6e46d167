# ===========================================================================
# setup.tcl  lugo_rake design, netlist and constraints
# ===========================================================================

set design_name  lugo_rake
set netlist_file [setting NETLIST build/synth/lugo_rake.v]
set sdc_file     [setting SDC constraints/func.sdc]

# Modes, the main one first, timed together where hold is repaired
set mode_sdc [dict create func $sdc_file shift constraints/shift.sdc]

# Ports that the modes hold by case analysis
set case_ports {test_mode scan_en}

set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8}

# Macro supply pins and the block nets they join
set macro_power  vccd1
set macro_ground vssd1

# Scan flops are swapped in after the floorplan and stitched after the first
# global placement, by the flow's scan scripts, once this is 1.
set scan_insertion 1
