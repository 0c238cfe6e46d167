.. ===========================================================================
.. r06_signoff_and_freeze.rst  Complete sign-off runs and RTL freeze
.. ===========================================================================

R06 Complete sign-off runs and RTL freeze
#########################################

Three complete sign-off runs were made, each on a saved copy of the
synthesized netlist and the final layout (``-D synth_dir=... -D
layout_dir=...``), in both modes and at the slow, typical and fast corners.

The first (on the final layout without scan, before L13) passed
25 checks, among them slack, electrical, clocks, crossings, equivalence, rtl,
routing, IR drop, power, DRC and LVS. It failed structure (scan ports unread
and constant before stitching), antenna (5 nets, among them the tied clk1 of
a deskew SRAM), exceptions (the SDC was edited during the run) and mutants
(17 of 30, 13 of 20).

The second (L13, scan on) passed 23 and failed gatesim, power and IR drop,
because the stitched chains drove scan_out in function, where the interface
document holds it at 0:

.. code-block:: text

   error run: the workload test=workload fails on the final netlist:
   BENCH FAIL at 4796.681 ns: scan_out is 0x01 in function

It also failed electrical on four scan-enable buffer inputs (0.54 to 0.56 ns
against 0.5 ns) and antenna on 11 nets. Each scan_out now passes through an
and2 gate held by test_mode; the scan-enable repeaters follow the way round
the macros at 0.12 pF each; the flow reads a cell LEF without the diode's
gate area, which had made every diode look up to eight times safer to the
router than to sign-off, and places a diode at every logic-driven SRAM
input (L15 to L19).

The third run (L19) recorded its figures in runs/signoff.csv. Its verdict
is SIGNOFF FAIL with the mutant bar as its one failure, which
signoff/pending now lists. Its summary:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 15 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  antenna      1 of 1 items passed, 172 s
   PASS  placement    4 of 4 items passed, 208 s
   PASS  grid         7 of 7 items passed, 212 s
   PASS  crossings    7 of 7 items passed, 213 s
   PASS  macros       7 of 7 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  parasitics   3 of 3 items passed, 346 s
   PASS  electrical   19 of 19 items passed, 346 s
   PASS  slack        48 of 48 items passed, 350 s
   PASS  corners      12 of 12 items passed, 350 s
   PASS  exceptions   3 of 3 items passed, 700 s
   PASS  clocks       16 of 16 items passed, 700 s
   PASS  constrained  19 of 19 items passed, 700 s
   PASS  sdc          21 of 21 items passed, 701 s
   PASS  routing      6 of 6 items passed, 748 s
   PASS  power        4 of 4 items passed, 762 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  ir           2 of 2 items passed, 982 s
   FAIL  mutants      1 of 2 items passed, 1113 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent); see build/signoff/full3/mutants/mutants.csv
   PASS  lvs          10 of 10 items passed, 1278 s
   PASS  rtl          7 of 7 items passed, 1521 s
   PASS  drc          3 of 3 items passed, 2028 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lugo_rake (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record


RTL freeze
==========

The RTL is frozen at commit 9145082 (the tracker's whole-strength compare).
Synthesis gives 90,405 cells with 893,408 um2 of standard-cell area (the
twelve SRAMs add 3,414,462 um2). Placed with scan, buffers and taps the cells
take 1,235,004 um2 of free rows. The outline that 55% utilization gives at
aspect 1.2:1 is 6.13 mm2 (about 2712 x 2260 um), under the 7 mm2 ceiling.
The die is kept at 2760 x 2300 um (6.35 mm2), because the middle band west
already reaches 57.9% at placement and 61.9% routed on it, so shrinking the
die to 55% overall would take that region past the 60% bound; this stands in
signoff/pending as utilization. From this commit on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
