.. ===========================================================================
.. r03_routing.rst  Global-route overflow at the pair strips
.. ===========================================================================

R03 Global routing
##################

The first global route (L3) overflowed by 6,989 tracks, and setup fell to
-0.241 ns on the detours. The router's report placed the worst congestion
at the mouths of the pair strips:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1490.4, 1780.2) (1518.0, 1807.8) um: 124% of
   what detailed routing can fill; 2.2% of the die is above 100%.

The strips hold each pair's write, address and capture registers, and
placement had filled their ends, through which every strip net leaves. Soft
blockages 30 um deep at both ends of each strip (L4) cut the overflow to 136
tracks and restored +0.299 ns. The rest lay beside the mouths, in the channel
between the sample columns and at the corner of DB1 and the east middle band.
Routability-driven placement (L8) and wider strips (L9, 120 um on a 2700 x
2290 um die) did not cure it and were reverted. Every layer adjustment from
0.05 to 0.45 left a few edges over while detailed routing closed with no
marker, so the adjustments were set to 0, and global routing has closed with
no overflow since L10.

Two slew misses were found on the way. The deskew SRAMs' clock pins, joined
straight to their leaf nets, reached 0.55 to 0.73 ns against 0.5 ns (L5); a
copy of the leaf buffer placed beside it now drives each SRAM clock pin (L6).
One die-wide net (an inv_16 driving twelve gates across 1.7 mm) met the limit
on the estimate and missed it routed at 0.70 ns (L7); design repair now keeps
20% of the slew and load limits in hand at placement and the tree, and 30%
at global route.
