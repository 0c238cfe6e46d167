# ============================================================================
# func.sdc
# Functional mode constraints of lugo_rake
# ============================================================================

source /opt/signoff/sdc.tcl

set clk_period        9.433
set sample_clk_period 65.104
source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan and test mode are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Transceiver interface, on sample_clk
# ----------------------------------------------------------------------------

set sample_outside [at_mean_arrival sample_clk]
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$sample_outside -max 29.0 $rx_inputs
set_input_delay {*}$sample_outside -min 0.0 $rx_inputs

# ----------------------------------------------------------------------------
# Host link, on clk
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]
set host_inputs [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid}]
set_input_delay {*}$core_outside -max 4.2 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 3.8 $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

# ----------------------------------------------------------------------------
# Decoder interface, on clk
# ----------------------------------------------------------------------------

set symbol_inputs [get_ports sym_ready]
set symbol_outputs [get_ports {sym_data[*] sym_valid}]
set_input_delay {*}$core_outside -max 4.2 $symbol_inputs
set_input_delay {*}$core_outside -min 0.0 $symbol_inputs
set_output_delay {*}$core_outside -max 4.7 $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Scan chain 0 holds the sample domain's flops, so its two ports are on
# sample_clk and the other chains' ports on clk.
set test_budget [expr {0.25 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

set sample_test_budget [expr {0.25 * $sample_clk_period}]
set sample_test_inputs [get_ports {scan_in[0]}]
set sample_test_outputs [get_ports {scan_out[0]}]
set_input_delay {*}$sample_outside -max $sample_test_budget $sample_test_inputs
set_input_delay {*}$sample_outside -min 0.0 $sample_test_inputs
set_output_delay {*}$sample_outside -max $sample_test_budget $sample_test_outputs
set_output_delay {*}$sample_outside -min 0.0 $sample_test_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports change at any time and reach only the reset synchronizers in this mode.
# The bound of one core period lets a release reach both stages of a chain in one cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n sample_rst_n}]
# A synchronizer samples the release, so the reset ports have no hold relation.
set_false_path -hold -from [get_ports {rst_n sample_rst_n}]
