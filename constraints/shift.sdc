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
# Scan chain 0 holds the sample domain's flops.
set sample_budget [expr {0.25 * $sample_clk_period}]
set sample_outside [at_mean_arrival sample_clk]
set sample_inputs [get_ports {rx_data[*] rx_valid sample_rst_n scan_in[0]}]
set sample_outputs [get_ports {scan_out[0]}]
set_input_delay {*}$sample_outside -max $sample_budget $sample_inputs
set_input_delay {*}$sample_outside -min 0.0 $sample_inputs
set_output_delay {*}$sample_outside -max $sample_budget $sample_outputs
set_output_delay {*}$sample_outside -min 0.0 $sample_outputs

set core_budget [expr {0.25 * $clk_period}]
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n host_in_data[*] host_in_valid host_out_ready sym_ready test_mode scan_en
    scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid sym_data[*] sym_valid
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
