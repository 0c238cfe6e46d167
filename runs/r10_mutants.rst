.. ===========================================================================
.. r10_mutants.rst  Mutant survivors answered by exact interface timing
.. ===========================================================================

R10 Mutant survivors and exact interface timing
###############################################

.. sectnum::

Starting point
==============

The complete sign-off run of layout L19 caught 22 of the 30 mutants drawn over
all modules, against a bar of 26, and 16 of the 20 in control logic, against
14. Mutant run M0 (``signoff run --only mutants`` on the testbench as
committed, same draw) gave the same counts and the same survivors. Five of
the eight survivors change timing that the interface document left loose or
did not state.

========  ==============================================  ==========================================
Mutant    Change                                          Effect at the ports
========  ==============================================  ==========================================
13        clock of the REPORT_EN register gate inverted   the write lands half a cycle early
14        ``any_assigned`` of the clock control stuck 1   none, gated branches run in DRX idle
15        core reset synchronizer stage not reset         ``host_in_ready`` one edge early
21        ``settle`` clears on antenna 1, not antenna 0   none (see Survivors)
23        ``rebase_offset >= 3`` stuck 1 (finger 7)       a re-base commits one round early
========  ==============================================  ==========================================

Changes
=======

Reset release (mutant 15). The interface document now states that
``host_in_ready`` is low at the first three rising edges of ``clk`` after
``rst_n`` rises and high at the fourth. The testbench checks this exactly
after the initial reset and after the mid-run core reset, and fails if
``rst_n`` rises within 0.05 ns of a ``clk`` edge, where the count would be
ambiguous. Mutant 15 releases the core reset one edge early, so every run
fails at the initial reset.

REPORT_EN timing (mutant 13). The document now states that a REPORT_EN write
applies to reports raised from the second rising edge after the edge that
takes its data word, and that the LOST report of a sample reset is raised at
the fourth rising edge after ``sample_rst_n`` falls. In the reset_sample run
the testbench writes REPORT_EN = 0xE with its data word taken exactly at the
third edge after the fall, and writes 0xF back once the reply is in. The LOST
report that the case expects must still be sent. Mutant 13 loads the
register on the falling edge, half a cycle early, so the report is
suppressed:

.. code-block:: text

   BENCH FAIL at 104814.780 ns: report 0 is 0xe4ff0004, expected 0xe1ff0001 under mask 0xffffffff
   BENCH FAIL at 471364.334 ns: 1 of 2 reports missing

Re-base commit round (mutant 23). The specification commits a re-base after
the chip in which the early sample's re-based position reaches ``P``. Mutant
23 commits finger 7 when its on-time sample reaches ``P``, one round early
where the early sample lies one to three positions before ``P``. The model
cannot place that round in time: ``P`` is the position of the first NCO
output after the step, and the cycle of the step depends on latencies that
the specification leaves to the design. Its four profiles put the same commit
up to 37 core cycles apart, more than a round of 27.6, and reads that were to
be exact in every profile (an earlier form of this case) came out masked in
the pointer and the re-base flag. The steps run therefore places every
passenger so that, in the planning profile, its early sample lies two
positions before ``P`` in the chip before the commit, and reads its F_STATE
every second sample from 70 core cycles before its first commit to 40 after.
The testbench takes the last pointer ``p`` with the flag set and the next one
without it, which must differ by 8 + d, derives that ``P`` lies in
``[p - 10 + d, p - 3 + d]``, and requires one ``P`` for all eleven fingers.
The document adds that a commit clears the flag in the same cycle as the
pointer takes the step.

.. code-block:: text

   BENCH FAIL at 343471.720 ns: first re-bases share no P: finger 7 needs 0x277 to 0x27e, finger 1 0x27f to 0x286

The new placement first lost control mutant 106 (bit 8 of ``pointer_chip + 1``
inverted in finger 5), which M0 had caught in the steps run through the
reference choice, because finger 5 now reached its pilot boundaries at chip
counts of the other parity (run M1). Odd-numbered fingers now sit one chip
further back, and 106 is caught again.

Each new check was seen to fail on a bad input with the design unchanged:
the ready edge set to 3 or to 5 fails the reset_core run, and the REPORT_EN
data word taken at edge 2 fails the reset_sample run (LOST report missing).
Taken at edge 4, the run passes with mutant 13 as well, so edge 3 is the only
one that tells the two apart.

Results
=======

The following table compares the mutant runs, all with the same draw. M2 is
the final testbench.

=======================  ==========  ==========  ==========
Figure                   M0          M1          M2
=======================  ==========  ==========  ==========
all modules caught       22 of 30    25 of 30    25 of 30
control caught           16 of 20    15 of 20    16 of 20
proved equivalent        2           2           2
=======================  ==========  ==========  ==========

The twelve bench runs of M2's testbench take 4.8 to 7.8 s together over four
runs of ``signoff run --only design,bench -j 4`` (sum of the simulator's wall
times, longest run 0.76 s), well inside the 40 s limit.

Survivors
=========

=======  ======================================================================
Mutant   Reason
=======  ======================================================================
7        fill_free: needs chips faster than rounds, which the legal NCO_FREQ
         range rules out
11       step_stage1_dir reset: reloaded every cycle and read only with its
         valid
14       any_assigned stuck at 1: the tracker, weighting and deskew clocks keep
         running with no finger assigned. Their data registers load only with
         a valid or an enable, and the tracker's two that follow inputs every
         cycle (the write chip copy and the reference offset) are refreshed
         within two edges of a wake and read only at a pilot decision (read in
         the RTL, not proved). Only the clock activity in DRX idle changes,
         which no port shows, and the sign-off's design check rejects a
         testbench that binds into the design to count gated edges. The
         idle-power target that rests on these gates is measured by the
         idle-power script, not by the testbench.
21       settle clears on antenna 1 of a finger's first pilot energy instead
         of antenna 0, one cycle later. Energies come in antenna pairs, and
         ``settle`` is read only with an antenna 0 energy of the same finger,
         which comes a pilot symbol later, so no output changes. The proof did
         not finish within the sign-off's time.
22       jump_seen: filters synchronizer glitches that simulation never makes
=======  ======================================================================

With 25 of 30 the all-module bar of 26 is still missed, and the open item
stays in the pending list with the new count.

Proof time
==========

The sign-off configuration's ``patience`` factor multiplies the time-outs
of the sign-off's tools. A mutant run with ``patience = 10`` in a scratch
configuration (M3, same draw and testbench) was started to see whether the
proofs of survivors 11, 14, 21 and 22 would then finish. The proof and
spread commands of that run kept their CPU limits of 20 s and 33 s
(``prlimit --cpu=20`` and ``--cpu=33`` in their command files), as in M2, so
the factor does not reach them. The run was stopped before its verdict,
and the configuration was not kept.

Netlists and what was not run
=============================

The testbench was also run on the synthesized and the final netlist in the
build folder (``signoff run --only gatesim -j 4``): 24 of 24 items passed in
494 s, so the exact edges hold on gates from random and all-ones starts. A
count of the gated branches' clock edges in DRX idle, bound into every
clock-gate cell, was tried for mutant 14 and dropped, because the design
check fails it (``bench/inside: ... bind sky130_fd_sc_hd__sdlclkp_4``).
Coverage passes (``--only coverage``, 3 of 3 items). The other sign-off groups
were not run for this change.
