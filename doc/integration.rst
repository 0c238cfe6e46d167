.. ===========================================================================
.. integration.rst  Notes for the modem top's integration
.. ===========================================================================

LUGO-RAKE integration notes
###########################

.. sectnum::

Hand-off views
==============

The block is delivered as the views below, all built by ``make views`` from
the routed database. The Liberty files are written one corner per session
from an SDC without ``set_driving_cell``, so that the fast view carries the
fast clock-to-output.

=============================  ==============================================
View                           File under build/layout/views/
=============================  ==============================================
GDS                            lugo_rake.gds
Abstract                       lugo_rake.lef
Timing, slow                   lugo_rake.slow.lib (ss_100C_1v60)
Timing, fast                   lugo_rake.fast.lib (ff_n40C_1v95)
Netlist                        lugo_rake.v (scan stitched, fill excluded)
Parasitics                     lugo_rake.slow.spef, lugo_rake.fast.spef
Constraints                    lugo_rake.sdc, and constraints/func.sdc and
                               constraints/shift.sdc of this repository
=============================  ==============================================

Every figure that rests on the SRAM macros is an estimate, because the kit
gives them a typical Liberty view only. Sign-off derates them by 10% at the
slow and fast corners.

Outline, pins and power
=======================

The die is 2760 x 2300 um. Pins sit on the die edge of their interface: the
transceiver ports (rx_*, sample_clk, sample_rst_n) on the west edge of the
middle band, the host link and clk and rst_n on the north edge of the finger
field, the symbol stream on the east edge of the middle band, and the test
ports on the south edge of the finger field. West and east pins are on met3,
north and south pins on met2. Signals use met1 to met4 only.

The supply pins are the met5 horizontal straps, VDD and VSS, across the whole
die. The top must strap them on met5 or above. The block's own static IR drop
counts against the 3% per rail that the specification sets for the block; in
the modem the top's drop adds to it, so the top's grid has the rest of the
budget.

Clocks and constraints
======================

``clk`` (106 MHz) and ``sample_clk`` (15.36 MHz) are asynchronous. Every
crossing is inside the block, through two-stage synchronizers, and is bounded
by a maximum delay of one core period with the hold check removed. Port
budgets in the SDC count from the mean clock arrival at the registers, as the
specification's limits do. Each port is driven by sky130_fd_sc_hd__buf_4 and
loaded with 20 fF in the constraints.

In shift mode (test_mode = 1, scan_en = 1) both clocks run at 25 MHz and
every port is timed at 25% of the 40 ns period. Chain 0 (scan_in[0] to
scan_out[0]) holds the sample-domain flops and is timed on sample_clk; chains
1 to 7 are on clk. Lockup latches stand wherever a chain passes between clock
branches.

Resets and test
===============

Each reset acts alone, as the interface document specifies: a sample-domain
reset is seen by the core as a timeline break and answered with a LOST
report, while the host link keeps running. In test mode the reset
synchronizers pass the reset ports straight through and the SRAM chip selects
are held inactive. scan_out is 0 in function.
