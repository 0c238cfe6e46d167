# ============================================================================
# common.sdc
# Constraints shared by the func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name sample_clk -period $sample_clk_period [get_ports sample_clk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Slew limit
# ----------------------------------------------------------------------------

# The SRAM view limits its address and mask pins to 0.04 ns. At the slow corner only the
# largest inverter reaches that, alone at the pin and from an input edge under 0.1 ns
# (scripts/sram_pin_slew.tcl), and the timer takes no limit on a single pin. This limit
# holds every net, those pins included, to 0.5 ns.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------------
# Crossings between clk and sample_clk
# ----------------------------------------------------------------------------

# Each crossing is bounded at one core period of the func mode and has no hold check.
set crossing_bound 9.433

# Gray-coded values of rx_fifo (both pointers and the drop count). The bound keeps the
# skew between their bits below one period of either clock, so a synchronizer never
# captures two steps of a count at once.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins {u_rx_fifo.u_write_gray_sync.stage[0]*/D u_rx_fifo.u_read_gray_sync.stage[0]*/D u_rx_fifo.u_drop_sync.stage[0]*/D}]
# The first stage of a synchronizer may go metastable, so hold is not checked there.
set_false_path -hold -to [get_pins {u_rx_fifo.u_write_gray_sync.stage[0]*/D u_rx_fifo.u_read_gray_sync.stage[0]*/D u_rx_fifo.u_drop_sync.stage[0]*/D}]

# Run flags of the restart handshake, synchronized like the pointers. The bound keeps
# a flag no later than the pointers that follow it.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins {u_rx_fifo.u_write_run_sync.stage[0]*/D u_rx_fifo.u_read_run_sync.stage[0]*/D}]
# The first stage of a synchronizer may go metastable, so hold is not checked there.
set_false_path -hold -to [get_pins {u_rx_fifo.u_write_run_sync.stage[0]*/D u_rx_fifo.u_read_run_sync.stage[0]*/D}]

# FIFO words, written on sample_clk and read on clk. A word is read no sooner than two
# core edges after its write pointer reaches the first synchronizer stage, so a bound
# of one core period has it settled before it is read.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_rx_fifo.storage[*}] -to [get_clocks clk]
# A word is held until the read side has passed it, so its hold relation to clk is void.
set_false_path -hold -from [get_cells {u_rx_fifo.storage[*}] -to [get_clocks clk]
