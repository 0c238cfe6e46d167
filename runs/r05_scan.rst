.. ===========================================================================
.. r05_scan.rst  Scan insertion and the die size
.. ===========================================================================

R05 Scan insertion
##################

Scan swaps all 15,889 flops for their scan twins after the floorplan and
stitches eight chains after global placement: chain 0 holds the 558
sample-domain flops, chains 1 to 7 hold 2,190 or 2,191 core flops each, with
364 lockup latches at changes of clock branch. It added about 124,000 um2
(11.8%): 99,500 in scan flops, 19,200 in the scan-enable tree and 5,500 in
lockups. On the 2700 x 2250 um die three regions then reached 61 to 62% at
placement, over the plan's 60% region bound, so the die grew to 2760 x 2300
um (6.35 mm2, still 1.2:1), the extra width to the finger field and the
extra height to the middle band.

L13 placed at +0.354 ns (-0.046 ns with the placement margin), built the
tree with 4.84 to 5.10 ns of insertion and 258 ps of skew, and ended at the
final stage at +0.369 ns setup and +0.097 ns hold, with no overflow and no
router marker. The shift test passed on every chain of the placed and the
post-tree netlists. Four pins of the scan-enable tree were at 0.54 to 0.56
ns of slew against 0.5 ns, because the scan script holds the tree's nets.
