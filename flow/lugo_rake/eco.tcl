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

# A third round repairs setup that the second round's limit repair took
# away (layout run L50: +0.110 ns after round 1, -0.143 ns after round 2).
set eco_rounds         3
set eco_antenna_rounds 3
