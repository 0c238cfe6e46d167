# ===========================================================================
# setup.tcl  lugo_rake design, netlist and constraints
# ===========================================================================

set design_name  lugo_rake
set netlist_file [setting NETLIST build/synth/lugo_rake.v]
set sdc_file     [setting SDC constraints/func.sdc]

set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8}

# Macro supply pins and the block nets they join
set macro_power  vccd1
set macro_ground vssd1
