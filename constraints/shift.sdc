# ============================================================================
# shift.sdc
# Scan shift mode constraints of lugo_rake
# ============================================================================

source /opt/signoff/sdc.tcl

set clk_period        40.0
set sample_clk_period 40.0
source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: test mode bypasses the reset synchronizers and deselects the SRAMs.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan inputs and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port has a quarter of the shift period, on the clock of its domain.
set sample_budget [expr {0.25 * $sample_clk_period}]
set sample_outside [at_mean_arrival sample_clk]
set sample_inputs [get_ports {rx_data[*] rx_valid sample_rst_n}]
set_input_delay {*}$sample_outside -max $sample_budget $sample_inputs
set_input_delay {*}$sample_outside -min 0.0 $sample_inputs

set core_budget [expr {0.25 * $clk_period}]
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n host_in_data[*] host_in_valid host_out_ready sym_ready test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid sym_data[*] sym_valid scan_out[*]}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
