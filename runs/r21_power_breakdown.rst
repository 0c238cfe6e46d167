.. ===========================================================================
.. r21_power_breakdown.rst  Full-load power of release 1.7 by unit
.. ===========================================================================

R21 Full-load power of release 1.7 by unit
##########################################

.. sectnum::

Source
======

Sign-off of layout run L41 (clean checkout of commit b7c4fbe, SIGNOFF
PASS) gives 277.75 mW at tt_025C_1v80 on the workload run: clock network
70.1, sequential 68.1 and combinational 11.9 mW of standard cells, and
127.6 mW of SRAMs, of which 31.6 mW come from their Liberty and 96 mW from
the 8 mW per macro that the specification's limits add. The own
idle-power check gave 157.401 mW at full load and 13.953 mW in DRX idle
(8.9%).

``scripts/power_breakdown.py`` splits sign-off's per-instance power
(power/instances.tsv of that run) by unit, from the final DEF's
connectivity and the activity that the power was computed with. A register
or SRAM belongs to the unit of its instance name. A clock cell (tree
buffer, inverter or gate) is shared among the units whose registers lie
below it, in proportion to their count, so the trunk and each root branch
are charged to the units they feed. A logic cell belongs to the unit of the
first register or SRAM that its output reaches. The run was
``python3 scripts/power_breakdown.py build/layout/final/lugo_rake.def
build/signoff/lugo_rake/power/instances.tsv
build/signoff/lugo_rake/activity/activity.tcl OUT`` on the L41 build.

Power by unit
=============

The following table gives each unit's share. The top level holds the
lockup latches of the scan chains, whose clock pins toggle in every cycle.

=========================  =========  =========  =========  =========  =========  =========
Unit                       Registers  Registers  Clock      Logic      SRAM       Total
                                      mW         mW         mW         mW         mW
=========================  =========  =========  =========  =========  =========  =========
tracker                        1,738       7.58       6.08       0.09       0.00      13.75
channel_weighting              1,366       5.80       4.44       0.22       0.00      10.46
deskew_buffer                  1,229       5.47       3.43       0.07       0.00       8.97
host_link                      1,163       4.57       3.58       0.06       0.00       8.22
read_sequencer                   699       3.29       2.35       2.22       0.00       7.86
g_finger[4]                      585       2.54       3.54       0.52       0.00       6.60
g_finger[6]                      585       2.53       3.48       0.52       0.00       6.53
g_finger[0]                      585       2.56       3.24       0.61       0.00       6.42
g_finger[7]                      585       2.53       3.36       0.49       0.00       6.38
g_finger[1]                      585       2.55       3.20       0.58       0.00       6.33
g_finger[11]                     585       2.51       3.24       0.57       0.00       6.32
g_finger[5]                      585       2.54       3.26       0.52       0.00       6.32
g_finger[10]                     585       2.51       3.25       0.55       0.00       6.32
g_finger[2]                      585       2.55       3.14       0.48       0.00       6.16
g_finger[3]                      585       2.54       3.01       0.56       0.00       6.12
g_finger[9]                      585       2.52       3.00       0.47       0.00       5.99
g_finger[8]                      585       2.52       2.93       0.47       0.00       5.92
top (lockup latches)             95       0.47       4.74       0.02       0.00       5.23
phase_writer                     608       2.60       1.72       0.57       0.00       4.89
combiner                         535       2.34       1.55       0.02       0.00       3.90
resampler1                       350       1.59       0.98       0.75       0.00       3.32
resampler0                       350       1.59       0.91       0.76       0.00       3.27
g_deskew_bank[2]                   0       0.00       0.05       0.00       2.94       2.99
g_deskew_bank[3]                   0       0.00       0.05       0.00       2.94       2.99
g_deskew_bank[1]                   0       0.00       0.04       0.00       2.94       2.98
g_deskew_bank[0]                   0       0.00       0.04       0.00       2.94       2.98
g_sample_bank[7]                   0       0.00       0.06       0.05       2.48       2.60
g_sample_bank[6]                   0       0.00       0.06       0.04       2.48       2.59
g_sample_bank[2]                   0       0.00       0.03       0.04       2.48       2.56
g_sample_bank[4]                   0       0.00       0.03       0.04       2.48       2.56
g_sample_bank[1]                   0       0.00       0.04       0.03       2.48       2.55
g_sample_bank[0]                   0       0.00       0.04       0.03       2.48       2.55
g_sample_bank[3]                   0       0.00       0.03       0.04       2.48       2.55
g_sample_bank[5]                   0       0.00       0.02       0.03       2.48       2.54
rx_fifo                          650       0.89       0.68       0.09       0.00       1.66
timing_nco                       107       0.54       0.44       0.19       0.00       1.18
clock, unloaded                   0       0.00       1.04       0.00       0.00       1.04
clock_control                     16       0.07       0.06       0.01       0.00       0.13
core_reset                         2       0.01       0.01       0.00       0.00       0.02
sum                           15,930      67.22      71.16      11.73      31.63     181.75
=========================  =========  =========  =========  =========  =========  =========

Registers and the clock network take 138.4 of the 150.1 mW of standard
cells (92%). Every finger costs about 6.3 mW, 3.2 mW of it in its share of
the clock tree, so the twelve fingers hold half of the standard cells'
power. Of the 15,930 registers, 14,645 are load-enable registers, a
register with a hold multiplexer, whose clock runs in every cycle in which
its root gate is open.

Load shares of the register groups
==================================

The activity gives the share of cycles in which a register's output
changes, which is a lower bound of the share of cycles in which it loads.
The following table gives the largest groups of each unit with their
register power and the mean and largest share over their bits (finger 0
for the fingers, whose groups differ by under 2%). The share of cycles in which each group
loads is measured exactly at the enables of its local gate on the gated
layout (run record R22), since the function is the same cycle by cycle.

=================  ===============================================  =====  =====  ========  ========
Unit               Group                                            Bits   mW     Mean      Largest
=================  ===============================================  =====  =====  ========  ========
finger (each)      data_packed (held DPCH symbol)                   72     0.30   0.0004    0.0006
finger (each)      accumulator low halves and carries (6 + 2)       176    0.75   0.0048    0.0080
finger (each)      accumulator high halves (6 + 2)                  132    0.56   0.0006    0.0016
finger (each)      x_state, y_state, x_frame                        54     0.23   0.0050    0.0078
finger (each)      frame_chip, chips_despread, symbol_index         48     0.24   0.0013    0.0151
finger (each)      pointer_q, pointer_chip, ontime_q, offsets       39     0.18   0.0023    0.0151
tracker            strength (12 x 16)                               192    0.96   0.0000    0.0000
tracker            intake_early, intake_ontime, intake_late         204    0.86   0.0003    0.0005
channel_weighting  estimate_real, estimate_imag (12 x 2 x 36)       864    3.64   0.0000    0.0000
deskew_buffer      expected_index, start_index (12 x 16 each)       384    1.62   0.0001    0.0005
deskew_buffer      bank_write_data, read_data (4 x 32 each)         256    1.08   0.0006    0.0010
deskew_buffer      read_address, write_address, count               312    1.52   0.0001    0.0010
host_link          report_entry (8 x 28), reply_entry (4 x 33)      356    1.50   0.0000    0.0004
combiner           behind, sum_i, sum_q                             264    1.11   0.0004    0.0013
read_sequencer     select_*, bcast_* (6 x 32)                       192    0.97   0.0804    0.0860
read_sequencer     capture_word (8 x 32)                            256    1.15   0.0286    0.0364
phase_writer       buffer_word (8 x 2 x 32)                         512    2.17   0.0038    0.0043
=================  ===============================================  =====  =====  ========  ========

Most groups change in under 1% of cycles. The read sequencer's words
change in about 8% of cycles, once for each finger's slot of a round.

SRAMs
=====

The following table gives each SRAM's share of the workload's cycles in
which it is selected (csb0 low) and in which it writes (web0 low), and the
share in which its clock runs, from the same activity.

=================  =========  ========  ========  =======
Macro              Power mW   Selected  Writes    Clocked
=================  =========  ========  ========  =======
deskew banks 0-3   2.94 each  0.0055    0.0029    0.9982
sample bank 0      2.48       0.1553    0.0302    0.8413
sample bank 1      2.48       0.1768    0.0302    0.8413
sample bank 2      2.48       0.1529    0.0302    0.8413
sample bank 3      2.49       0.1821    0.0302    0.8413
sample bank 4      2.48       0.1750    0.0302    0.8413
sample bank 5      2.48       0.1600    0.0302    0.8413
sample bank 6      2.48       0.1449    0.0302    0.8413
sample bank 7      2.48       0.1825    0.0302    0.8413
=================  =========  ========  ========  =======

Every read is captured in the following cycle by the unit that issued it
(the read sequencer's capture registers, the deskew buffer's read data),
which was read from the RTL and not measured. The macro's Liberty gives the
same clk0 internal power in all four states of csb0 and web0, so an SRAM's
figure follows its clock and not its selects: a sample bank, whose branch
runs 84% of the time, draws 2.48 mW and a deskew bank, whose branch runs
99.8%, 2.94 mW. A wasted select would therefore cost nothing in sign-off's
figure, and no SRAM select is changed.

Plan
====

The table decides the plan: a local gate for every group of eight bits or
more that loads in a minority of cycles, in every unit but the FIFO and the
NCO, whose registers draw 1.7 mW together. Removing the hold multiplexers
takes out the enables' logic too. The specification's clocking section
gives the groups and the rules, and run record R22 the result.
