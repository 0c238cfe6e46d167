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

# Slew limit of this stage, 5% under the SDC's 0.5 ns. Sign-off read
# 0.5195 ns on a pin of L25 where the flow's final extraction read 0.500 ns
# and this stage none over the limit.
set eco_slew_limit 0.475

set eco_rounds         2
set eco_antenna_rounds 3
