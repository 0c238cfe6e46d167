.. ===========================================================================
.. r02_placement.rst  Placement of the full netlist
.. ===========================================================================

R02 Placement and first clock tree
##################################

The first placement of the full netlist (L1, 88,492 cells, die 2700 x 2250
um) ran without setup repair and ended at -0.038 ns, which is -0.44 ns once
the placement margin of 0.40 ns is counted. The worst paths were inside
channel_weighting (operand_weight_real[7] to product_real_a[26], a 10 x 19
bit product) and a finger's data_start to data_high_imag. Timing repair with
the placement margin was added after design repair (L2), which took the
placed slack to +0.655 ns (+0.255 ns over the margin) for 0.1% of area.

The following table gives the utilization of each region at L2.

===============  =========  =========  ===========
Region           Used um2   Free um2   Utilization
===============  =========  =========  ===========
sample columns   111,240    389,279    28.6%
middle west      266,204    468,130    56.9%
finger field     552,572    1,006,195  54.9%
middle east      114,064    219,823    51.9%
deskew column    47,337     108,956    43.4%
total            1,091,418  2,192,383  49.8%
===============  =========  =========  ===========

The first clock tree (L2) had 4.0 ns of insertion and 128 ps of skew, with
hold at +0.102 ns at the fast corner. No path was an RTL problem. The
tightest register-to-register path at the final stage is the resampler's
Horner step (u_resampler1.mu_stage3[2] to g_channel[1].v0[12], about 8.3 ns
of logic for +0.49 ns of slack), the first place for another pipeline stage
if a later change costs slack there.
