.. ===========================================================================
.. r20_chip_overload.rst  Chip overload check and the mutant bar
.. ===========================================================================

R20 Chip overload check and the mutant bar
##########################################

.. sectnum::

Starting point
==============

Release 1.6 (layout run L41) passes every sign-off check but the
all-module mutant bar: 25 of 30 caught against 26 (mutant run M2, run
record R10). The machine was replaced before this run. A mutant run on
commit 6b91888 (M4, ``signoff run --only mutants``, same draw) gave the
same counts and survivors, and ``make signoff THREADS=8`` on a clean clone
of commit 93bf12e, with an empty build folder, built L41's final DEF byte
for byte (MD5 a765b4da) and passed every check up to the mutants before it
was stopped for the run below.

The survivors were read against the RTL once more, each for an input
sequence that would show it at a port.

=======  =================================================  ==================================================
Mutant   Change                                             Finding
=======  =================================================  ==================================================
7        ``fill_free`` always 1 (phase_writer)              shows when chips come faster than rounds, which a
                                                            sample clock at about twice its rated frequency
                                                            gives with NCO_FREQ in its legal range
11       ``step_stage1_dir`` not reset                      loaded in every cycle and read only with its valid
14       ``any_assigned`` stuck at 1 (clock_control)        every enable that it feeds also holds
                                                            ``tracker_busy`` or ``weighting_busy``, which
                                                            include every assigned finger, so it only keeps
                                                            the gated branches running in DRX idle
21       ``settle`` clears on antenna 1, not antenna 0      the flag is read at an antenna-0 energy of the
                                                            same finger, a pilot symbol later, and a move
                                                            that sets it in the one cycle between would
                                                            need two pilot symbols of one finger captured
                                                            two cycles apart
22       ``jump_seen`` stuck at 1 (rx_fifo)                 needs a synchronized drop count that jumps for a
                                                            single cycle, which a zero-delay simulation never
                                                            makes at legal clock rates
=======  =================================================  ==================================================

The earlier reason for mutant 7, that the legal NCO_FREQ range rules such
chips out, holds only at the rated sample clock. The other four stay
survivors for the reasons above, which were found by reading the RTL and
not by a proof.

Change
======

The specification (section Sample banks and read rounds, Chip buffers and
writes) now states what the design does when chips come faster than rounds:
the NCO reads a sample in one cycle and emits one output in each following
cycle, so at NCO_FREQ's lower limit a chip takes at least 11.75 cycles
against a round of 13, and a chip whose phase-0 output arrives while both
buffers hold complete chips is dropped whole, unless the older one is
written in that cycle. The next chip stored is written as a first chip, so
its round sets the fresh count to 1.

The reference model drops such a chip instead of holding the NCO, and a case
can switch the sample clock period at a given sample. The testbench reads
the switch from word 15 of ``case.hex``. The host run ends with 480 chips
at a sample clock of 31.0 ns and NCO_FREQ at 0x7800000: a chip then takes
12.32 core cycles and the NCO needs 3.13 of the 3.29 cycles of a sample, so
the FIFO never overflows. Fingers 3 and 7 are released first, which delivers
two more symbols from their regions (148 in all). WRITE_CHIP is read five
times during the overload, with its fresh field required below 32 (bits
25:21 unmasked and 0) and LOST_COUNT and SAMPLE_DROPS required at 0. The
model's four timing profiles, and four more with one cycle for each sample
read, drop 30 to 80 chips and read fresh counts of 1 to 11. The eleven
other cases came out of the generator unchanged but for a note in the
limits case's ``about.txt``.

On the RTL the host run reads 16, 15, 15, 15 and 15 fresh chips. With
mutant 7 no chip is dropped and the fresh count climbs:

.. code-block:: text

   BENCH FAIL at 282758.892 ns: reply word 265 (register 0x0020, request 0x230a0020 on host.hex line 308 at sample 4486) is 0x005e0063, expected 0x000b0064 under mask 0xffe0fe00
   note: WRITE_CHIP reads 0x005e0063 (94 fresh chips) at sample 4486 after the clock switch

Results
=======

The following table compares mutant run M4, on the testbench of release 1.6,
with M5, on the new one, both with the same draw. Coverage and the bench
times are those of the design, bench and coverage runs on the same commit
(80d92c6).

==============================  ==============  ==============
Figure                          M4              M5
==============================  ==============  ==============
all modules caught              25 of 30        26 of 30
control caught                  16 of 20        16 of 20
proved equivalent               2               2
all-module survivors            7 11 14 21 22   11 14 21 22
bench runs, simulator wall      not summed      4.90 s (longest 0.80 s)
coverage, lines and branches    not run         98.1% and 96.6%
==============================  ==============  ==============

With 26 of 30 the all-module bar is met, and its row left the pending list.
Of the five survivors that change timing the interface document had left
loose (13, 14, 15, 21 and 23, run record R10), three are caught (13, 15 and
23); 14 and 21 remain, for the reasons above, one short of the four of them
that the mutant work set out to catch.

Sign-off
========

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran on a clean clone of
commit b7c4fbe, with the mutant row removed from the pending list and an
empty build folder, in 39 minutes. It built L41's final DEF again (MD5
a765b4da), wrote the same 14 figures to ``runs/signoff.csv`` as the record
of release 1.6, and passed every check:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 30 s
   PASS  gatesim      24 of 24 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 1205 s
   PASS  lvs          10 of 10 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1979 s
   SIGNOFF PASS lugo_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of L41's sign-off in run record R19: setup +0.415 ns
(func, slow corner), hold +0.100 ns, shift setup +5.107 ns, power
277.75 mW, static IR drop 0.295% (5.308 mV), clk arrival 5.228 ns mean
with 0.634 ns spread, coverage 98.07% of lines and 96.63% of branches,
mutants 26 of 30 and 16 of 20. The own checks (``make checks THREADS=4``)
all passed on the same build with R19's figures: wire ratios met1 0.919,
met2 0.946, met3 0.925, met4 0.971; 0 of the 200 worst endpoints beyond
0.25 ns (largest -0.209 ns); DRX idle 13.953 mW against 157.401 mW (8.9%);
worst via4 at 67.9% of its current limit; the views read back with no
problem.


Release 1.7
===========

A clone of the release commit d98e6ef, on the build folder of the sign-off
run above (final DEF equal to L41's), ran ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` in 31 minutes, beside the CI run below. It
compared the lock and the record and passed every check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 16 s
   PASS  gatesim      24 of 24 items passed, 847 s
   PASS  mutants      2 of 2 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 1855 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lugo_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` from an empty clone of d98e6ef, with an empty HOME and an empty
build folder, passed in 24 minutes. Release 1.7 is declared on commit
d98e6ef, layout run L41, and the block is signed off.

Failed or unchecked
===================

- Mutants 11, 14, 21 and 22 survive. Their reasons rest on reading the RTL;
  the proof that would set them aside does not finish within its fixed CPU
  limit.
- The overload check holds the fresh count below 32, not to an exact value:
  the design's drops depend on cycle timing that the model does not place
  exactly (its profiles read 1 to 11, the RTL 15 and 16).
- The model's NCO spends no cycle reading a sample in the cases without a
  clock switch. Adding that cycle everywhere changed the common steps of the
  tracking run under one profile, so it is used only where the clock
  switches.
