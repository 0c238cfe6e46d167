.. ===========================================================================
.. r01_trial_synthesis.rst  Finger count from the first synthesis
.. ===========================================================================

R01 Trial synthesis and finger count
####################################

The first synthesis of the whole RTL set NUM_FINGERS. The design was
synthesized at the slow corner (ss_100C_1v60, 9.433 ns) with registers kept by
name, at three finger counts. The specification asks for the count that comes
nearest 90,000 cells, within 8 to 20.

The following table gives the figures of each synthesis. The cell area leaves
out the twelve SRAMs (3,414,462 um2).

============  ========  =========  ================  ======================
NUM_FINGERS   Cells     Registers  Cell area (um2)   Worst slack, ideal (ns)
============  ========  =========  ================  ======================
12            88,492    15,889     882,312           -1.27
13            92,648               924,800           -1.37
16            106,934   19,164     1,064,559         -1.30
============  ========  =========  ================  ======================

Twelve fingers come nearest (1,508 cells short of 90,000, against 2,648 over
at 13), so NUM_FINGERS is 12. A round then takes 13 cycles, and each deskew
region holds 170 symbols.

The slack is the synthesis tool's own estimate with ideal clocks and fan-out
wire loads, before any repair. Its worst paths are wide fan-outs (the
configuration registers into every finger, and the core reset), which the
layout flow buffers. The finger count was measured on the RTL of the first
integration, before the testbench passed, so the count is re-measured at RTL
freeze.
