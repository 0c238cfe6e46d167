# ===========================================================================
# clock.tcl  lugo_rake clock structure
# ===========================================================================

# ---------------------------------------------------------------------------
# Root clock gates
# ---------------------------------------------------------------------------

# One gate for each finger and one each for the resampler group, the tracker,
# the weighting unit and the deskew group. The register file's own gates are
# no root gates and stay beside their registers in the host link.
# Netlist names keep the brackets of generate blocks escaped.
set root_gate_pattern {^(g_finger_gate\\?\[\d+\\?\]\.u_gate|u_[a-z]+_gate)\.u_cell$}
set root_gate_count   16

# The gates stand in a block at the die centre, which lies in the middle band
# at the east end of the sample columns, so every branch leaves from one place.
set root_gate_center  [list [expr {$die_w / 2}] [expr {$die_h / 2}]]
set root_gate_columns 4
set root_gate_pitch_x 16.56
set root_gate_pitch_y [expr {2 * $row_h}]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# Left to the tree builder, the port net's loads (the root gates and the
# always-on registers all over the die) got a tree of the whole die, and the
# root gates sat 6 to 9 cells and 2.6 to 3.2 ns from the pin (layout run L50).
# A trunk buffer in the root-gate block drives the root gates and the
# always-on branch, which starts behind a buffer of its own and one more that
# stands in for a root gate's delay (run record R24).
set clock_port             clk
set clock_trunk_buffer     sky130_fd_sc_hd__clkbuf_16
set clock_always_on_stages 2

# The clk pin stands on the top edge, about 1,450 um of wire from the trunk
# buffer. One buffer at the pin driving all of it gave the trunk buffer's
# input 0.52 ns of slew on the placement estimate, over the 0.5 ns limit, so
# a second one stands halfway.
set clock_feed_buffer sky130_fd_sc_hd__clkbuf_16
set clock_feed_count  2

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# The gated branches hold almost every register and the always-on branch a
# few thousand. The bound keeps the skew between them under the port
# registers' allowance of 300 ps, with room for routing.
set clock_max_skew 0.25

# Slew aimed at on register clock pins, in ns at the slow corner; empty
# leaves the tree builder's own aim. With the clock trunks priced at their
# extracted load, the builder's own aim took 4,833 buffers and 19 levels to
# keep the registers' edges near 0.17 ns, and the clock network drew 32.67
# mW, over the bound of 32.47 mW. At 0.22 ns it takes 4,036 buffers and
# 31.67 mW. Aims over 0.22 ns leave register clock pins over sign-off's
# 150 ps at tt_025C_1v80 (run record R27).
set clock_max_slew 0.22

# The clock wires carry no non-default rule, since a widened root net has
# stopped later repairs on this kit (ODB-0445, GRT-0183).
set clock_ndr none

# Longest way between two cells of the tree, in microns. Without a bound,
# branch nets of the gated trees ran up to 1,480 um of global route behind
# one clkbuf_16, and the inputs of finger 4's gated branch buffers saw 0.473
# ns of slew on sign-off's extraction against the SDC's 0.5 ns (layout run
# L39). At 700 um the worst clock slew on the flow's extraction fell from
# 0.436 to 0.404 ns, for 123 more tree buffers and 0.25 ns more insertion
# delay; 400 um added 1.5 ns of insertion delay, and 1,000 um left 0.464 ns
# (trials of layout run L40).
set clock_buffer_distance 1000

# Local gates whose registers' box (width plus height) is larger than this,
# in microns, are cut into copies that each serve a part no larger than it,
# with no part smaller than clock_gate_split_smallest registers; empty
# splits none. The tree is balanced to its latest branch, and that was the
# leaf tree below the widest groups: the carry and despread gates of the
# fingers, whose registers spread over 1,800 to 2,500 um, took up to 1.8 ns
# below the gate, and the tree delayed the other groups to match (layout run
# L55). Cut at 1,800 um, 25 gates get 27 more copies and sign-off's mean clk
# arrival at ss fell from 5.343 to 5.159 ns, for 0.68 mW more clock network;
# at 1,600 um it fell to 5.019 ns but the clock network drew 32.51 mW, over
# its bound of 32.47 mW (run record R28). At 600 um on layout run L51, 250
# copies drew 34.87 mW (run record R25).
set clock_gate_split_span     1800
set clock_gate_split_smallest 8

# Local gates whose groups arrive more than this before the clock's mean get
# clkbuf_4 cells ahead of their clock pins, one per step of about its delay,
# and so do the leaf buffers of registers that no local gate stops, whose
# leaves have one gate fewer on the way. On L51 the 41 such registers of
# finger 11's root gate came up to 0.573 ns before the mean.
set clock_gate_early_limit 0.15
set clock_gate_delay_buffer sky130_fd_sc_hd__clkbuf_4
set clock_gate_delay_step   0.28

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# Each macro's clock pin leaves the tree while it is built and then joins the
# leaf net that clocks most of its interface registers, so the macro and its
# strip see the same edge. Built as a sink, the pin was balanced against the
# whole die and came early.
set macro_clock_pin   clk0
set macro_data_pins   {din0* dout0* addr0* wmask0* csb0 web0}
