.. ===========================================================================
.. r23_release_2_0.rst  Sign-off of release 2.0 on layout run L50
.. ===========================================================================

R23 Release 2.0
###############

.. sectnum::

Sign-off run
============

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran on a clean clone of
commit f85f33b with an empty build folder. It built layout run L50 again,
and its final DEF matched L50's byte for byte (MD5 86e374e5). The run ends:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 913 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passes, the power goals among them: 183.73 mW in all
against 240 mW, and 56.10 mW of standard cells (clock 32.47, sequential
13.85, combinational 9.78 mW) against 112.6 mW. The mutant bar reaches 23
of 30 (26 needed) and 18 of 20 in control logic; signoff/pending gives the
survivors. ``make checks THREADS=4`` on the same build passes every own
check but ``clock_balance``, which is open in signoff/pending (worst
register 0.624 ns from the mean at ss_100C_1v60, a lockup latch; the fast
corner passes at 0.210 ns).

Release run
===========

``signoff run --release`` on the release commit 3c089a5, in a clone of it on
the clean checkout's build, ends:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lugo_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the mutant bar that the sign-off run
listed as open fails here; the lock and the record pass with every other
check.

Before and after by unit
========================

The following table gives sign-off's standard-cell power at
tt_025C_1v80 on the workload by unit for release 1.7 (L41) and release 2.0
(L50), in mW, split as in run record R21 (registers, clock network charged
to the units it feeds, and logic).

========================  =======  =======  =======  =======  =======  =======  =======  =======
Unit                      L41 reg  L41 clk  L41 log  L41 sum  L50 reg  L50 clk  L50 log  L50 sum
========================  =======  =======  =======  =======  =======  =======  =======  =======
finger (12)                 30.39    38.66     6.35    75.40     3.44    14.53     4.57    22.54
tracker                      7.58     6.08     0.09    13.75     0.70     1.64     0.07     2.41
channel_weighting            5.80     4.44     0.22    10.46     0.47     1.57     0.13     2.18
deskew_buffer                5.47     3.43     0.07     8.97     0.42     1.99     0.05     2.46
host_link                    4.57     3.58     0.06     8.22     0.74     1.67     0.03     2.44
read_sequencer               3.29     2.35     2.22     7.86     1.89     1.80     1.91     5.60
top (lockup latches)         0.47     4.74     0.02     5.23     0.47     3.78     0.01     4.27
phase_writer                 2.60     1.72     0.57     4.89     0.24     0.65     0.46     1.34
combiner                     2.34     1.55     0.02     3.90     0.41     0.72     0.01     1.14
resampler1                   1.59     0.98     0.75     3.32     1.60     1.03     0.66     3.29
resampler0                   1.59     0.91     0.76     3.27     1.59     0.97     0.72     3.28
rx_fifo                      0.89     0.68     0.09     1.66     0.89     0.83     0.09     1.81
timing_nco                   0.54     0.44     0.19     1.17     0.54     0.62     0.14     1.31
(clock, no sink)             0.00     1.04     0.00     1.04     0.00     0.99     0.00     0.99
sample banks (8)             0.00     0.32     0.31     0.63     0.00     0.37     0.29     0.66
deskew banks (4)             0.00     0.18     0.00     0.19     0.00     0.20     0.00     0.20
clock_control                0.07     0.06     0.01     0.13     0.07     0.08     0.00     0.15
core_reset                   0.01     0.01     0.00     0.02     0.01     0.01     0.00     0.02
sum                         67.22    71.16    11.73   150.11    13.48    33.46     9.16    56.09
========================  =======  =======  =======  =======  =======  =======  =======  =======

The standard cells fell from 150.1 to 56.1 mW, 63% against the quarter
that the target asks for and below the plan's bound of 106.6 mW of saving.
The fingers fell from 75.4 to 22.5 mW. What remains is mostly the clock
network above the local gates and the registers that load in every cycle.
The resamplers, the FIFO and the NCO carry no local gate and stay as they
were. The SRAMs keep their 127.6 mW (31.6 mW from their Liberty, which
charges every clock edge alike, and the 8 mW per macro of the limits).

The own idle-power check, on the netlist activity of L50, gives 61.325 mW
of standard cells at full load (sequential 15.200, combinational 12.541,
clock 33.584) and 8.094 mW in DRX idle (sequential 2.756, combinational
0.485, clock 4.852), 13.2% against the limit of 15%. Release 1.7 gave
157.401 and 13.953 mW (8.9%). Idle fell by 42%, full load by 61%, so the
ratio rose, as the plan expected.

Load shares by group
====================

The share of workload cycles in which each local gate opened, from the
activity of sign-off's workload run on L49 (the function and thus the
activity are those of every layout of this RTL), is the exact share of
cycles in which its group loads. The following table gives it by gate,
grouped where a gate repeats (finger for every finger, [*] for each
index).

================================================================  =====  ======  ======
Local gate                                                        Count  Mean    Largest
================================================================  =====  ======  ======
finger.u_assign_gate                                                 12  0.0000  0.0000
finger.u_carry_gate                                                  12  0.0302  0.0302
finger.u_chip_gate                                                   12  0.0345  0.0345
finger.u_code_gate                                                   12  0.0303  0.0303
finger.u_count_gate                                                  12  0.0062  0.0062
finger.u_despread_gate                                               12  0.0302  0.0302
finger.u_pointer_gate                                                12  0.0345  0.0345
finger.u_position_gate                                               12  0.0302  0.0302
finger.u_rebase_position_gate                                        12  0.0000  0.0000
finger.u_symbol_gate                                                 12  0.0017  0.0018
g_finger_gate[*].u_gate                                              12  0.9881  0.9982
u_channel_weighting.g_estimate[*].g_antenna[*].u_estimate_gate       24  0.0001  0.0001
u_channel_weighting.u_operand_gate                                    1  0.0236  0.0236
u_channel_weighting.u_operand_tag_gate                                1  0.0118  0.0118
u_channel_weighting.u_product_gate                                    1  0.0236  0.0236
u_channel_weighting.u_total_gate                                      1  0.0236  0.0236
u_channel_weighting.u_update_gate                                     1  0.0022  0.0022
u_channel_weighting.u_wsym_gate                                       1  0.0118  0.0118
u_combiner.g_behind[*].u_behind_gate                                  3  0.0000  0.0000
u_combiner.g_sum[*].u_sum_gate                                        4  0.0036  0.0036
u_combiner.u_combine_index_gate                                       1  0.0052  0.0052
u_combiner.u_flush_count_gate                                         1  0.0042  0.0042
u_combiner.u_pair_gate                                                1  0.0009  0.0009
u_combiner.u_sym_data_gate                                            1  0.0009  0.0009
u_combiner.u_total_gate                                               1  0.0009  0.0009
u_deskew_buffer.g_bank_port[*].u_bank_address_gate                    4  0.0097  0.0098
u_deskew_buffer.g_bank_port[*].u_bank_write_data_gate                 4  0.0028  0.0029
u_deskew_buffer.g_read_capture[*].u_read_data_gate                    4  0.0027  0.0027
u_deskew_buffer.g_region[*].u_count_gate                             12  0.0060  0.0062
u_deskew_buffer.g_region[*].u_expected_index_gate                    12  0.0010  0.0010
u_deskew_buffer.g_region[*].u_read_address_gate                      12  0.0051  0.0051
u_deskew_buffer.g_region[*].u_start_index_gate                       12  0.0000  0.0000
u_deskew_buffer.g_region[*].u_write_address_gate                     12  0.0051  0.0052
u_deskew_buffer.u_decision_gate                                       1  0.0118  0.0118
u_deskew_buffer.u_input_gate                                          1  0.0118  0.0118
u_deskew_buffer.u_request_gate                                        1  0.0113  0.0113
u_host_link.g_reply_gate[*].u_reply_gate                              4  0.0014  0.0014
u_host_link.g_report_gate[*].u_report_gate                            8  0.0000  0.0000
u_host_link.u_check_gate                                              1  0.0048  0.0048
u_host_link.u_cmd_status_gate                                         1  0.0048  0.0048
u_host_link.u_command_gate                                            1  0.0048  0.0048
u_host_link.u_cursor_gate                                             1  0.0110  0.0110
u_host_link.u_drop_gate                                               1  0.0042  0.0042
u_host_link.u_flush_gate                                              1  0.0000  0.0000
u_host_link.u_flushed_gate                                            1  0.0042  0.0042
u_host_link.u_lost_gate                                               1  0.0042  0.0042
u_host_link.u_output_gate                                             1  0.0100  0.0100
u_host_link.u_range_gate                                              1  0.0000  0.0000
u_host_link.u_read_gate                                               1  0.0087  0.0087
u_host_link.u_request_gate                                            1  0.0063  0.0063
u_host_link.u_spread_gate                                             1  0.0126  0.0126
u_host_link.u_spread_select_gate                                      1  0.0109  0.0109
u_host_link.u_stage1_gate                                             1  0.0037  0.0037
u_host_link.u_stage2_gate                                             1  0.0037  0.0037
u_host_link.u_symbol_gate                                             1  0.0051  0.0051
u_host_link.u_wake_gate                                               1  0.0053  0.0053
u_host_link.u_word_gate                                               1  0.0068  0.0068
u_phase_writer.g_buffer[*].u_address_gate                             2  0.0193  0.0193
u_phase_writer.g_phase[*].g_word[*].u_word_gate                      16  0.0193  0.0193
u_phase_writer.g_tag[*].u_tag_gate                                    5  0.2459  0.2459
u_read_sequencer.g_bank[*].u_capture_gate                             8  0.1402  0.1565
u_read_sequencer.u_bcast_gate                                         1  0.3668  0.3668
u_read_sequencer.u_select_gate                                        1  0.3668  0.3668
u_tracker.g_strength[*].u_strength_gate                              12  0.0043  0.0043
u_tracker.g_window[*].u_window_gate                                  12  0.0001  0.0001
u_tracker.u_decision_gate                                             1  0.0007  0.0007
u_tracker.u_energy_gate                                               1  0.0022  0.0022
u_tracker.u_intake_gate                                               1  0.0011  0.0011
u_tracker.u_legal_gate                                                1  0.0011  0.0011
u_tracker.u_range_report_gate                                         1  0.0042  0.0042
u_tracker.u_reference_gate                                            1  0.0043  0.0043
u_tracker.u_scaled_gate                                               1  0.0022  0.0022
u_tracker.u_side_gate                                                 1  0.0011  0.0011
u_tracker.u_square_gate                                               1  0.0022  0.0022
u_tracker.u_step_count_gate                                           1  0.0042  0.0042
u_tracker.u_work_start_gate                                           1  0.0011  0.0011
u_tracker.u_work_sum_gate                                             1  0.0022  0.0022
================================================================  =====  ======  ======

Gates that open in reset (those of groups with a reset) count the reset
cycles of the run too. The estimates, reports, windows and start indices
load in under 0.01% of cycles; the read sequencer's selected and broadcast
words load in 37% and its captured words in 14%, once for each finger's
slot of a round.

Figures of the layout
=====================

The following table compares release 1.7 and release 2.0 (sign-off runs of
L41 and L50 at the slow corner unless named).

=============================================  ===============  ===============
Figure                                         L41 (1.7)        L50 (2.0)
=============================================  ===============  ===============
Synthesized cells                              90,894           73,557
Registers                                      15,930           15,938
Clock gates (root, register file, local)       16, 13, 0        16, 13, 337
Lockup latches                                 328              983
Cell area um2 (sign-off)                       1,258,380        1,158,520
Die                                            2710 x 2240 um   2655 x 2195 um
Placed utilization                             57.2%            55.9%
Setup / hold slack ns                          +0.415 / +0.100  +0.093 / +0.070
Mean clk arrival ss / tt / ff ns               5.228 / - / -    6.370 / 3.479 /
                                                                2.285
clk view min / max, ss ns                      4.75 / 5.19      5.39 / 6.48
clk view min / max, tt ns                      2.59 / 2.84      2.94 / 3.56
clk view min / max, ff ns                      1.70 / 1.86      1.94 / 2.32
Register clock skew (sign-off) ns              0.634            1.100
Static IR drop                                 0.295%           0.178%
Power mW (standard cells)                      277.75 (150.1)   183.73 (56.10)
=============================================  ===============  ===============

The worst gating check is the block's worst setup path: the reset term of
the read sequencer's capture gate of bank 7, from the core reset
synchronizer, +0.093 ns at ss_100C_1v60. No gating check is among the worst
hold paths at ff_n40C_1v95, whose worst is +0.153 ns on a register.

What failed on the way
======================

Run record R22 gives the layouts L42 to L50: the SRAM clock pins joined to
a gated leaf (L43 to L45), the clock-slew failure and its repair (L47 to
L49), the lost utilization and the smaller outline (L47, L48), the pins
that the placer reordered (L49), and the four structures that did not bring
the insertion delay back to release 1.7's.
