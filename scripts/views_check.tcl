# ===========================================================================
# views_check.tcl  hand-off views read by the layout tool and the timer
# ===========================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views_check.tcl: $name is not set"
    }
    return $::env($name)
}

# Every path read must exist, so that a missing view fails here too
proc input {name} {
    set path [setting $name]
    if {![file isfile $path] || [file size $path] == 0} {
        error "views_check.tcl: $name: no file $path"
    }
    return $path
}

proc emit {args} {
    puts "VIEWS_CHECK [join $args { }]"
}

set step  [setting CHECK_STEP]
set block [setting CHECK_BLOCK]

# Clock of each port's budget, as the mode SDCs give it
proc port_clock {name} {
    if {[string match rx_* $name] || $name in {scan_in[0] scan_out[0] sample_rst_n}} {
        return sample_clk
    }
    return clk
}

# Port budgets of zero against the ideal clock edge, so that a port's slack
# gives the arc of the model directly. Resets and clocks are left out.
proc zero_port_budgets {} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk sample_clk rst_n sample_rst_n}} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            unset_input_delay $port
            set_input_delay 0 -clock [port_clock $name] $port
        } else {
            unset_output_delay $port
            set_output_delay 0 -clock [port_clock $name] $port
        }
    }
}

# Worst setup and hold slack of every port path, in ns
proc emit_port_slacks {} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk sample_clk rst_n sample_rst_n}} {
            continue
        }
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set worst ""
            foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            emit port_slack $name $delay [expr {$worst eq "" ? "none" : $worst}]
        }
    }
}

# ===========================================================================
# Layout tool: abstract and Liberty, block in a holder
# ===========================================================================

if {$step eq "abstract"} {
    read_lef [input CHECK_TECH_LEF]
    read_lef [input CHECK_CELL_LEF]
    read_lef [input CHECK_MACRO_LEF]
    read_lef [input CHECK_LEF]
    foreach corner {slow typical fast} {
        read_liberty [input CHECK_LIB_[string toupper $corner]]
    }

    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
        error "views_check.tcl: the abstract has no macro $block"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    emit lef_size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                emit lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
            }
        }
    }
    foreach box [$master getObstructions] {
        emit lef_obstruction [[$box getTechLayer] getName]
    }

    foreach library [get_libs ${block}_*] {
        set name [get_name $library]
        foreach pin [get_lib_pins $name/$block/*] {
            emit port $name [get_name $pin] [get_property $pin direction]
        }
    }

    # The holder joins every port of the block by name.
    read_verilog [input CHECK_HOLDER]
    link_design ${block}_holder
    set instance [[ord::get_db_block] findInst u_block]
    if {$instance eq "NULL"} {
        error "views_check.tcl: the holder has no instance u_block"
    }
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        emit holder_pin [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
}

# ===========================================================================
# Layout tool: a netlist linked against the kit's LEF and Liberty
# ===========================================================================

if {$step eq "netlist"} {
    read_lef [input CHECK_TECH_LEF]
    read_lef [input CHECK_CELL_LEF]
    read_lef [input CHECK_MACRO_LEF]
    read_liberty [input CHECK_KIT_LIB]
    read_liberty [input CHECK_MACRO_LIB]
    read_verilog [input CHECK_NETLIST]
    link_design $block

    foreach port [get_ports *] {
        emit port netlist [get_full_name $port] [get_property $port direction]
    }
    set masters {}
    foreach instance [[ord::get_db_block] getInsts] {
        dict incr masters [[$instance getMaster] getName]
    }
    dict for {name count} $masters {
        emit master $name $count
    }
}

# ===========================================================================
# Timer: Liberty model in the holder
# ===========================================================================

if {$step eq "model"} {
    read_liberty [input CHECK_LIB]
    foreach library [get_libs *] {
        set name [get_name $library]
        foreach pin [get_lib_pins $name/$block/*] {
            emit port $name [get_name $pin] [get_property $pin direction]
        }
    }
    read_verilog [input CHECK_HOLDER]
    link_design ${block}_holder
    foreach edge [join [get_timing_edges -of_objects [get_cells u_block]]] {
        emit arc [get_full_name [$edge from_pin]] [get_full_name [$edge to_pin]] [string map {" " _} [$edge role]]
    }

    # The holder takes what a top would set: the clocks, propagated, or the
    # model's clock tree paths are left out, the uncertainty and port loads
    # of the mode SDC, and its derates. The model's setup and hold arcs hold
    # the block's derates already, while its delay arcs are nominal and take
    # the top's.
    create_clock -name clk -period [setting CHECK_CLK_PERIOD] [get_ports clk]
    create_clock -name sample_clk -period [setting CHECK_SAMPLE_CLK_PERIOD] [get_ports sample_clk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup [setting CHECK_SETUP_UNCERTAINTY] [all_clocks]
    set_clock_uncertainty -hold [setting CHECK_HOLD_UNCERTAINTY] [all_clocks]
    set_load [setting CHECK_PORT_LOAD] [all_outputs]
    foreach type {-cell_delay -net_delay} {
        set_timing_derate -early [setting CHECK_EARLY_DERATE] $type
        set_timing_derate -late [setting CHECK_LATE_DERATE] $type
    }
    zero_port_budgets
    emit_port_slacks
}

# ===========================================================================
# Timer: flat netlist with a mode's SDC and a corner's parasitics
# ===========================================================================

if {$step eq "flat"} {
    read_liberty [input CHECK_KIT_LIB]
    read_liberty [input CHECK_MACRO_LIB]
    read_verilog [input CHECK_NETLIST]
    link_design $block

    # Without the SDC's port driver, as the models were written
    set sdc [input CHECK_SDC]
    if {[info exists ::env(CHECK_NO_DRIVER)] && $::env(CHECK_NO_DRIVER) eq "1"} {
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {}
        read_sdc $sdc
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell
    } else {
        read_sdc $sdc
    }
    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef [input CHECK_SPEF]
    }
    emit worst_slack max [worst_slack -max]
    emit worst_slack min [worst_slack -min]
    if {[info exists ::env(CHECK_PORT_SLACKS)] && $::env(CHECK_PORT_SLACKS) eq "1"} {
        zero_port_budgets
        emit_port_slacks
    }
}

emit done $step
