# ===========================================================================
# route.tcl  lugo_rake routing settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Global routing capacity
# ---------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router, set here before global routing only, since the placer would take
# them too and inflate the cells. Every layer keeps none. Horizontal demand
# peaks across the pair strips, vertical demand in the channel between the
# sample columns and at the corner of DB1 and the east middle band, and a
# share of 0.05 to 0.45 on any layer left edges over capacity at one of
# these, while the detailed router closed every run with tracks to spare.
set layer_adjustments {
    met1 0.00
    met2 0.00
    met3 0.00
    met4 0.00
}

# ---------------------------------------------------------------------------
# Upper layers for long late nets
# ---------------------------------------------------------------------------

# Nets whose pins span more than this, driven from a pin with less setup
# slack after the clock tree, are kept to met3 and met4.
set upper_min_length 150
set upper_slack      1.0
set upper_layers     {met3 met4}

# ---------------------------------------------------------------------------
# Antennas and fill
# ---------------------------------------------------------------------------

set antenna_ratio_margin 30

# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------

# Fill squares per layer, largest first, with the kit's fill datatype (28):
# layer, GDS layer, direction, sizes um, space to fill, space to other metal.
# A 70 um margin keeps fill off the die edge.
set fill_edge_space 70
set fill_layers {
    met1 36 H {2.00 1.00 0.58 0.30} 0.3 3.0
    met2 41 V {2.00 1.00 0.58 0.30} 0.3 3.0
    met3 34 H {2.00 1.00 0.58 0.40} 0.3 3.0
    met4 51 V {2.00 1.00 0.58 0.40} 0.3 3.0
    met5 59 H {3.00}                1.6 3.0
}
