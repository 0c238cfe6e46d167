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

# Slew limit of this stage, 12% under the SDC's 0.5 ns. Sign-off read
# 0.5195 ns on a pin of L25 where the flow's final extraction read 0.500 ns
# (3.9% more), and 0.5046 ns on an SRAM address pin of L28 where it read
# 0.4546 ns (11% more): sign-off's extraction gave that net, which runs
# along the SRAM's edge, 0.110 pF of wire against the router's 0.098 pF.
set eco_slew_limit 0.44

set eco_rounds         2
set eco_antenna_rounds 3
