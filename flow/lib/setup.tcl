# ===========================================================================
# setup.tcl  read the netlist into the first database
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs {
    read_lef $path
}

read_verilog $netlist_file
link_design $design_name

save_stage 1_setup $design_name
