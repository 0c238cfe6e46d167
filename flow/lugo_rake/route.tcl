# ===========================================================================
# route.tcl  lugo_rake routing settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Global routing capacity
# ---------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router, set here before global routing only, since the placer would take
# them too and inflate the cells. Horizontal demand peaks across the pair
# strips, vertical demand in the channel between the sample columns and at
# the corner of DB1 and the east middle band. met3 keeps 40%: once long nets
# keep their global route's layers, met3 carried 16% more wire than the
# detailed router had chosen on its own, and its nets read 0.867 of their
# extracted delay for the added coupling (layout run L35, 0.904 at 0.30 in
# L37). At 0.40 met3 read 0.905 to 0.925 over two clock trees where 0.30
# read 0.895 to 0.905; at 0.50 the horizontal wires moved on to met1, which
# then read 0.892 to 0.898 (trials of layout run L40). The estimate does not
# see a layer's density, so the two horizontal layers share the error. The
# other layers keep none, since the detailed router closed every run with
# tracks to spare there.
set layer_adjustments {
    met1 0.00
    met2 0.00
    met3 0.40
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

# Other nets whose global route is longer than this keep the horizontal and
# the vertical layer that carry most of it.
set pair_min_length 80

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
