# ===========================================================================
# eco.tcl  lugo_rake repair levels on the routed database
# ===========================================================================

# Repair starts only on a violation of the extracted timing or limits, since
# each round reroutes the whole block in detail.
set eco_trigger_setup 0.00
set eco_trigger_hold  0.00

# The flow's extraction read setup 26 ps below sign-off's at L19, and hold
# within 1 ps, so the repair keeps 50 ps in hand.
set eco_setup_margin 0.05
set eco_hold_margin  0.05
set eco_slew_margin  10
set eco_cap_margin   10

# Slew limits of this stage, under the SDC's 0.5 ns. Timed on both
# extractions of layout run L29, sign-off's read up to 1.172 times the
# flow's slew on data pins of standard cells over 0.3 ns, and at most 1.08
# times on clock pins, which this stage's repair does not resize; the SRAM
# address pins, up to 1.289 times, carry 0.38 ns in the technology set-up's
# Liberty. On layout run L49 a tree net read 0.44 ns or less here and
# 0.503 ns at sign-off, so the clock limit keeps a quarter in hand.
set eco_slew_limit       0.42
set eco_clock_slew_limit 0.40

# Registers whose clock arrives more than this after (or before) their
# clock's mean at the slow corner are late (or early), against the 0.3 ns
# window of the clock balance. A tree buffer or clock gate on a late
# register's clock path whose loads see more than the late path's slew takes
# the next size up. On layout run L56e the 69 registers of one copy of a
# finger's carry gate came 0.42 ns after the mean behind a clkbuf_8 whose
# 230 um net was routed over 438 um and whose loads saw 0.34 ns.
set eco_clock_balance_limit 0.25
set eco_clock_late_slew     0.20

# Registers as far before the mean move behind delay buffers of their own,
# one for each step of about the buffer's delay at the slow corner.
set eco_clock_delay_buffer sky130_fd_sc_hd__clkbuf_4
set eco_clock_delay_step   0.28

# Sign-off holds register clock pins to 150 ps at tt_025C_1v80, which this
# stage reads about 1.6 times slower at the slow corner (on layout run L55,
# up to 0.24 ns at the tree stage gave up to 158 ps at sign-off), so their
# drivers are sized up from 0.22 ns.
set eco_register_clock_slew_limit 0.22

# A third round repairs setup that the second round's limit repair took
# away (layout run L50: +0.110 ns after round 1, -0.143 ns after round 2).
set eco_rounds         3
set eco_antenna_rounds 3
