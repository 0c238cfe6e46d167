.. ===========================================================================
.. design_review.rst  Plan review findings and their fixes
.. ===========================================================================

LUGO-RAKE plan review
#####################

.. sectnum::

Findings
========

The findings R1 to R10 of the plan review, and five later cases S1 to S5
found by reading the plan, were each worked through as a concrete case. The
table gives the failing case, its severity, the fix now in the specification
and the test or run that covers it. A run named here is a bench run (listed
in design.json) or a layout run recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A first cut that counted routing channels as placement area put 0.8 to
       0.9 mm2 of finger logic into a 0.99 mm2 column, 78 to 87% dense.
     - high
     - Macros used through port 0 and placed as face-to-face pairs; regions
       sized from their own units at 55%; utilization counted over free rows
       and reported per region.
     - floorplan_rules and utilization checks on the placed design; layout
       run L41, the release layout (57.2% placed over free rows, every
       region within the flow's guard; runs/ record of the supply current).
   * - R2
     - 326 nets to the outer sample banks had to pass a 20 um gap between
       macro columns, 64 tracks on met2 and met4.
     - high
     - One data edge per macro; pairs share an interface strip; read and write
       buses shared along a column; channels sized at no more than 70% of
       their tracks.
     - Layout run L41: global route with zero overflow on real tracks and
       detailed route with no marker (runs/ record of the supply current);
       channel widths in the specification's floorplan section.
   * - R3
     - Macros flush with the die edge put their side pins against the
       boundary, where the router cannot reach them.
     - medium
     - Every macro at least 20 um from the die edge.
     - floorplan_rules keep-out rule; detailed route with no unrouted net.
   * - R4
     - After an advancing step a chip completes three input samples after the
       last, in less time than a 22-cycle round with one gather buffer.
     - high
     - Early and late at three eighths of a chip (round of N + 1 cycles), two
       chip buffers, rounds always complete, and the resampler emits any
       number of outputs in one interval.
     - capacity run; tracking run.
   * - R5
     - A step inside a chip leaves phases 0 to 4 on the old grid and 5 to 7 on
       the new one, and a 9-bit re-base address misplaces one sample.
     - medium
     - The NCO reports the 12-bit position P of its first output on the new
       grid, and each finger compares each sample's position with it.
     - tracking run.
   * - R6
     - A finger released while it holds a re-base, or moved past the re-base
       address, keeps it for ever and blocks every later common step.
     - high
     - Release drops the re-base; the interlock looks only at assigned
       fingers; the re-base clears once the early sample passes P, or after
       512 rounds.
     - tracking run (a finger released while it holds a re-base); steps
       run (re-based pointers read after each step).
   * - R7
     - A finger assigned ahead of the others never writes the symbols before
       its first, so the combiner stalls or sums stale entries.
     - high
     - Each finger has a combining range that starts at its first symbol after
       a valid estimate.
     - host run; workload run.
   * - R8
     - Fingers spread wider than a deskew region holds, or pointers at the
       ends of the window, read the oldest chip as the newest.
     - medium
     - Legal on-time delay of 8 to 500 chips, a largest spread of
       (R - 6) x SF chips, refusal with RANGE or SPREAD, no tracker move past
       the range, whole symbols dropped and counted in a full region.
     - limits run; host run.
   * - R9
     - The decoder holds sym_ready low when DRX starts, and a gate that closes
       then stops the queue with sym_valid high.
     - high
     - A branch closes only when it is idle at its edges; the offered symbol is
       delivered; deskew and combiner restart empty.
     - idle run.
   * - R10
     - A sample reset loses about 20 samples, so every code runs 5 chips out
       of phase while symbols keep flowing.
     - high
     - The FIFO's read side and the NCO stay on; a lost sample flushes the
       FIFO, releases every finger out of lock, reports it, and holds
       sym_valid low until fingers are assigned again.
     - reset_sample run; idle run.
   * - S1
     - After DRX idle or a reset, a finger assigned 400 chips behind the
       newest sample despreads bank contents from before, opens its range on
       an estimate from old data and sends its symbols to the decoder.
     - high
     - Fresh chips are counted from each resampler start, and a pilot or data
       symbol that holds a chip older than that is discarded whole.
     - idle run; reset_core run.
   * - S2
     - A symbol dropped by one full region leaves a hole in that finger's
       range, so the combiner waits for ever, reads an old entry or loses
       alignment.
     - high
     - A drop ends the finger's range at its last stored symbol; a new range
       opens only after the region has drained; an index that no range holds
       is sent as a zero symbol.
     - backpressure run.
   * - S3
     - A lost sample lowers sym_valid without a transfer while the decoder
       still runs, which breaks the stream.
     - medium
     - Except in a core reset, the offered symbol stays until taken, and only
       the rest is flushed; the same applies on entry to DRX idle.
     - reset_sample run; idle run.
   * - S4
     - A finger released and at once reassigned would need two combining
       ranges in one region.
     - medium
     - The old range stays until the combiner has passed it, and the new
       assignment's symbols are discarded until then.
     - host run (a finger released with four symbols stored and reassigned
       at once; its new symbols are discarded until the old range drains).
   * - S5
     - With F just below half a sample and an advancing step, one input
       interval holds four outputs, and a resampler built for three loses one.
     - medium
     - The emit loop has no fixed count, and the next sample waits in the
       FIFO until the interval's outputs are done.
     - tracking run (F at its lower limit with advancing steps, which give
       a four-output interval in some of the model's timing profiles).

Local clock gating
==================

The plan for local clock gates (the clocking section of the specification,
release 2.0) was reviewed in the same way, from the requirements and the
changed plan alone, before the RTL changes landed. The review worked gating
setup at the slow corner, hold across the two gate levels, scan shift
through gated branches, DRX idle entry and exit, and each reset alone. The
table gives its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Balanced as the plan first said, a local gate's clock pin would meet
       the ungated registers of its branch, and the gated registers would
       come 0.65 to 2.0 ns later: about -0.75 ns of hold at ff_n40C_1v95
       from an ungated to a gated register, and no lockup latch on a chain
       between the two.
     - high
     - The tree balances register clock pins against each other, leaf
       against leaf, with every gate timed as a cell on the way; the skew
       bound holds over register pins. A chain that passes from an ungated
       to a gated register passes between clock branches and gets a lockup
       latch.
     - Hold at every corner in sign-off's slack check; the scan flow's
       branches, which end at each gate; scan_shift on the final netlist.
   * - G2
     - One more cell in series behind the root gate, with the root gates
       and the trunk as before, adds about 0.4 to 0.7 ns at the tree stage
       and about 0.55 ns to the mean arrival at sign-off, against the
       target of no longer than release 1.7.
     - high
     - A stage budget for the tree, and trials that take a stage out below
       the root gate or out of the trunk.
     - Layout runs recorded in runs/ (local gating record); the clk
       insertion delay row of the README's targets.
   * - G3
     - A core reset alone, or a sample reset alone, in mid-traffic leaves
       the FIFO's two pointers disagreeing.
     - none
     - No fault of the gating plan: the FIFO's restart handshake of release
       1.7 (specification, FIFO and restart handshake) resynchronizes both
       sides after either reset, and no local gate stands in the FIFO.
     - reset_core and reset_sample runs; port_equivalence against release
       1.7.
   * - G4
     - A look-ahead enable built from a gated register's D input, which is
       no longer its next value once the hold multiplexer is gone, loads a
       report entry one cycle early.
     - medium
     - ``report_load`` is built from the next values of its terms (enable
       ? D : Q for each gated term), and it is checked against the report
       condition in every cycle of the bench.
     - port_equivalence against release 1.7 (every port at every edge in
       all twelve runs); host and backpressure runs.
   * - G5
     - The plan gave the enable's earliness as the local tree's delay alone;
       the gate's own delay adds 0.35 to 0.5 ns, which leaves about 2.65 ns
       for a port enable behind a 4.2 ns input delay.
     - low
     - The earliness is the gate's delay plus its tree's, and the port
       enables are named.
     - Setup at the gates' latches in sign-off's slack check.
   * - G6
     - The insertion-delay target named two view figures and a mean arrival
       without saying which one is judged.
     - low
     - Two figures are judged: the mean arrival of sign-off's func mode and
       the largest tree path of the slow view.
     - The README's targets table.
   * - G7
     - A reset term on the raw rst_n port would reach every gate's latch
       asynchronously.
     - low
     - The reset term is the unit's own reset, ``core_rst_n`` from the
       reset synchronizer, so it is a timed path. Release 2.1 takes the
       term out (G9).
     - Sign-off's slack and constrained checks.
   * - G8
     - The power figures rest on a typical-only SRAM view and on the 8 mW
       per macro that the limits add, without saying so.
     - low
     - The specification marks the block's power figure as an estimate.
     - Specification, clocking section.
   * - G9
     - The reset term of the local gates' enables (G7) rests on a
       simulation that sees a reset low from its start only at clock edges,
       and it was the worst setup path of layout run L50 (+0.093 ns), from
       the core reset synchronizer to every gate of a group with a reset.
     - medium
     - No gate enable carries a reset term, since a register's clear needs
       no clock edge. The testbench starts its first core reset after three
       clk edges with rst_n high, so the synchronized reset falls as an edge.
     - Four-state reset check; reset_core and reset_sample runs; gate-level
       runs from random starts in sign-off; port_equivalence against
       release 1.7.

Mutant survivors
================

The table gives each survivor of sign-off's draw of 30 mutants over all
modules on the twelve runs alone, the test written for it or the reason that
no port can show it, and its verdict in the last mutant run, which caught 25
of 30, one short of the bar of 26.

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - Mutant
     - What it changes
     - Test
     - Result
   * - 4
     - Bit 0 of finger 7's on-time energy window stuck at 1
       (``u_tracker.window_ontime[189]``).
     - Further case strength after the window run: finger 7 alone on a
       signal built from its own code, with WINDOW 1 and two pilot energies
       that sum to 0x1FFF, the first one even, so that F_STRENGTH reads 1
       and a lost or set lowest bit makes it 2.
     - caught (test=window,next=strength)
   * - 6
     - Bit 4 of the output queue's third entry stuck at 1 as it moves to
       the second (``u_combiner.behind[68]``).
     - Further case queue after the backpressure run: sym_ready low in 92%
       of cycles after a window of 240 chips, so the backlog drains slower
       than the combiner forms symbols and every symbol passes through the
       full queue, with exact symbols.
     - caught (test=backpressure,next=queue)
   * - 17
     - Finger 11's second chip in flight kept through a core reset
       (``tail_valid`` not reset).
     - Further case reset_rounds after the reset_core run: rst_n while chips
       come faster than rounds, then a restart in which finger 11's first
       fresh chip opens a pilot symbol, so a kept entry makes that pilot
       symbol stale and changes the symbols.
     - caught (test=reset_core,next=reset_rounds)
   * - 21
     - The settle flag of a finger's first pilot symbol is cleared on
       antenna 1 instead of antenna 0.
     - None. The change shows only when a move decided for a finger falls in
       the cycle in which the same finger's first pilot symbol after an
       assignment enters on antenna 0, two cycles after the pilot symbol it
       decides on. A finger holds one pilot result, the next one needs 256
       more rounds (and a new assignment 256 despread chips), the tracker
       decides within a few cycles of taking a result, and a release, a
       timeline break or a core reset clears the result.
     - survives
   * - 12
     - ``step_stage1_dir`` without reset.
     - None. It loads the tracker's step direction in every cycle, reset
       included, and every later stage uses a direction only with its valid
       bit, which the reset clears.
     - survives
   * - 14
     - ``any_assigned`` stuck at 1, so the tracker, weighting and deskew
       branches keep their clocks in DRX idle.
     - None at a port. A root gate stops a branch only while the branch is
       idle at its edges, so a branch that keeps running changes power and
       no port value; the testbench sees no clock or power.
     - survives
   * - 22
     - ``jump_seen`` stuck at 1, so a jump of the synchronized drop count
       moves the reference at once instead of after two cycles.
     - None. The only jump is the count clearing in a sample reset, which
       holds for many cycles, so the reference reaches the same value one
       cycle earlier. A jump that lasts one cycle needs a synchronizer that
       resolves bits in different cycles, which a zero-delay simulation
       never does.
     - survives
   * - 25
     - One bit of the command tail count changes on a bad command word.
     - None. The tail count is set to 2 on every entry into the tail step,
       before it is read.
     - survives
