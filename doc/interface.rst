.. ===========================================================================
.. interface.rst  LUGO-RAKE ports, packets and registers
.. ===========================================================================

LUGO-RAKE interface
###################

LUGO-RAKE is the resampling finger tracker of a WCDMA receiver. This document
specifies what is seen at its ports and in its registers, fully enough to
verify the block from. The algorithms behind the figures are given in the
specification (LUGO-RAKE specification). Every number that a test needs is
given once, here or there.

.. sectnum::

Ports
=====

The block has two clocks and one reset per clock. All ports except the
transceiver's are synchronous to ``clk``. The transceiver ports are synchronous
to ``sample_clk``. The following table lists the ports by interface.

=================  ====  ======  ===========  =====================================================
Port               Dir   Width   Clock        Function
=================  ====  ======  ===========  =====================================================
clk                in    1                    core clock, 106 MHz (9.433 ns)
rst_n              in    1       clk          core reset, active low, asynchronous assertion
sample_clk         in    1                    sample clock, 15.36 MHz (65.104 ns), asynchronous
sample_rst_n       in    1       sample_clk   sample-domain reset, active low
rx_data            in    32      sample_clk   two antennas' I/Q samples
rx_valid           in    1       sample_clk   rx_data holds a sample in this cycle
host_in_data       in    32      clk          host request words
host_in_valid      in    1       clk          host_in_data holds a word
host_in_ready      out   1       clk          the block takes the word in this cycle
host_out_data      out   32      clk          reply and report words
host_out_valid     out   1       clk          host_out_data holds a word
host_out_ready     in    1       clk          the host takes the word in this cycle
sym_data           out   32      clk          combined symbol, {Q[15:0], I[15:0]}
sym_valid          out   1       clk          sym_data holds a symbol
sym_ready          in    1       clk          the decoder takes the symbol in this cycle
test_mode          in    1       static       1 in scan test, 0 in function
scan_en            in    1       static       scan shift enable
scan_in            in    8       clk          scan chain inputs
scan_out           out   8       clk          scan chain outputs
=================  ====  ======  ===========  =====================================================

Every valid/ready port transfers a word in a cycle in which both valid and
ready are high at the rising edge of ``clk``. A sender holds its word and keeps
valid high until the transfer. The block never lowers ``host_out_valid`` or
``sym_valid`` without a transfer, except in a core reset.

In function, ``test_mode`` and ``scan_en`` are 0. In shift mode both are 1 and
the chains shift at 25 MHz. ``scan_out`` is 0 in function.

Transceiver samples
===================

Each ``sample_clk`` cycle with ``rx_valid`` high carries one sample of both
antennas. The word holds four 8-bit two's complement values.

=========  ==================
Bits       Value
=========  ==================
7:0        antenna 0, I
15:8       antenna 0, Q
23:16      antenna 1, I
31:24      antenna 1, Q
=========  ==================

The samples arrive at four per chip (15.36 Msps). The bus has no ready. A
sample that cannot be written into the input FIFO is dropped and counted in
``SAMPLE_DROPS``, and the block then restarts its timeline (see Timeline
breaks). No sample is written while either reset is asserted, or before the
core side has seen the sample side leave reset. Samples offered then are
discarded without being counted.

Symbol stream
=============

Each word on ``sym_data`` is one combined symbol of the dedicated channel,
{Q[15:0], I[15:0]} in two's complement. Symbols are delivered in symbol-index
order with no index skipped while any combining range is open. An index that no
finger's range holds, between ranges, is delivered as a zero symbol. When no
range is open and no symbol is stored, ``sym_valid`` is low.

An offered symbol is always delivered. A timeline break removes the symbols
that are not yet offered, but the symbol on ``sym_data`` with ``sym_valid`` high
stays until the decoder takes it. Releasing fingers removes nothing: the
symbols that they stored are combined and delivered.

Host link
=========

Configuration and reports travel as packets of 32-bit words on the host link.
A request packet is a header word, followed by data words for a write. Every
request gets exactly one reply packet, and replies leave in request order.
Reports are one-word packets that the block sends on its own. A packet on
``host_out`` is never interleaved with another, and between packets a waiting
reply goes before a waiting report.

Request header
--------------

The request header has the following fields.

=======  ========  ===============================================
Bits     Field     Meaning
=======  ========  ===============================================
31:28    opcode    1 write, 2 read, 3 ping; any other is an error
27:24    tag       returned unchanged in the reply
23:16    count     number of registers, 1 to 16 for write and read
15:0     address   first register address
=======  ========  ===============================================

A write is followed by ``count`` data words, written to ``address``,
``address + 1`` and so on. A write with a count of 0 has no data words. A write
with a count above 16 is followed by ``count`` data words, which are taken and
discarded. A read has no data words. A ping has no data words and any count.

Reply
-----

The reply header has the following fields.

=======  ========  ====================================================
Bits     Field     Meaning
=======  ========  ====================================================
31:28    opcode    request opcode + 8 (9 write, 10 read, 11 ping),
                   15 for an unknown opcode
27:24    tag       the request's tag
23:16    status    0 or an error code from the table below
15:0     address   the request's address (ping: the ID register's upper half)
=======  ========  ====================================================

A read reply with status 0 is followed by ``count`` data words. A read reply
with a non-zero status has no data words. Registers in a read or write are
handled in address order. A write applies every word whose address is writable
and whose value is accepted, and its status is the first non-zero code met.
A read of any unmapped address gives status 3 and no data. Addresses do not
wrap: a read or write that runs past 0xFFFF meets an unmapped address. A write
reply is the header word alone. CMD reads as 0.

The following table lists the status codes.

======  ============  =======================================================
Code    Name          Cause
======  ============  =======================================================
0       OK
1       BAD_OPCODE    unknown opcode (a one-word request)
2       BAD_COUNT     read or write with a count of 0 or above 16
3       BAD_ADDRESS   unmapped address, or a write to a read-only register
4       RANGE         assignment with an on-time pointer outside the legal range
5       BUSY          assignment of an assigned finger, or a DPCH write while
                      any finger is assigned
6       SPREAD        assignment beyond the deskew spread from an assigned finger
7       BAD_VALUE     a value outside its register's legal range
======  ============  =======================================================

Reports
-------

A report is one word. It is queued in an 8-entry report queue. A report that
finds the queue full is dropped and counted in ``REPORT_DROPS``. A report of a
type whose bit in ``REPORT_EN`` is clear is neither queued nor counted in
``REPORT_DROPS``. The report word has the following fields.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
31:28    opcode    14
27:24    type      1 LOST, 2 RANGE, 3 DROP, 4 FLUSH
23:16    finger    finger index, or 255 where no finger applies
15:0     info      LOST: LOST_COUNT; RANGE: the rejected pointer (the finger's
                   pointer at the decision plus the move); DROP: DESKEW_DROPS;
                   FLUSH: symbols flushed
=======  ========  ==========================================================

Reports raised in the same cycle are queued in the order LOST, RANGE, DROP,
FLUSH. The queue's eight entries include the report on offer. A write of
``REPORT_EN`` applies to reports raised from the second rising edge of ``clk``
after the edge that takes its data word, and a report raised at the first edge
after it is still sent or suppressed by the old value. DROP and LOST
reports carry the counter value after the event is counted. One LOST report is
sent for each timeline break. One RANGE report is sent for each tracker move
that the legal range refuses. One DROP report is sent for each symbol dropped
by a full deskew region. One FLUSH report is sent when a timeline break
flushes the symbol path, with the number of symbols removed.

Register map
------------

Addresses are register numbers of 32 bits. Unused bits read 0 and are ignored
on write. The following table lists the global registers. Reset values apply
after a core reset.

=======  ============  ====  ===========  ==========================================================
Address  Name          Type  Reset        Fields
=======  ============  ====  ===========  ==========================================================
0x0000   ID            RO    0x4C5201NN   31:16 0x4C52, 15:8 version 1, 7:0 NUM_FINGERS (NN)
0x0001   CTRL          RW    0x0          0 RUN (resampler), 1 TRACK (finger moves),
                                          2 STEP (common steps), 3 REF_MODE (0 strongest,
                                          1 earliest)
0x0002   NCO_FREQ      RW    0x8000000    27:0 output interval F in units of 2^-28 input
                                          samples; legal 0x7800000 to 0x87FFFFF
0x0003   DPCH          RW    0x8          3:0 SF_LOG2, legal 2 to 9 (SF 4 to 512)
0x0004   TRACK_CFG     RW    0x32         2:0 WINDOW K (2^K pilot symbols per decision,
                                          legal 0 to 4), 6:4 THRESHOLD TS
0x0005   WEIGHT_CFG    RW    0x801        1:0 FILTER kf, 11:8 SHIFT ws
0x0006   REPORT_EN     RW    0xF          3:0 enable of report types 1 to 4
0x0010   CMD           WO                 1:0 op (1 assign, 2 release), 12:8 finger
0x0011   PTR           RW    0            11:0 on-time pointer (chip 11:3, phase 2:0)
0x0012   X_STATE       RW    0            17:0 x register at the first chip
0x0013   Y_STATE       RW    0            17:0 y register at the first chip
0x0014   X_FRAME       RW    0            17:0 x register at chip 0 of every frame
0x0015   FRAME_CHIP    RW    0            15:0 chip-in-frame of the first chip
0x0016   SYMBOL        RW    0            15:0 index of the DPCH symbol holding the first chip
0x0017   OVSF          RW    0            8:0 OVSF code number
0x0020   WRITE_CHIP    RO    0            8:0 chip address W last written to the banks,
                                          25:16 fresh chips (saturating at 512)
0x0021   ASSIGNED      RO    0            NUM_FINGERS-1:0 assigned fingers
0x0022   LOST_COUNT    RO    0            15:0 timeline breaks
0x0023   SAMPLE_DROPS  RO    0            15:0 samples dropped by a full FIFO
0x0024   DESKEW_DROPS  RO    0            15:0 symbols dropped by full deskew regions
0x0025   FLUSHED       RO    0            15:0 symbols removed by timeline breaks
0x0026   SYMBOLS       RO    0            15:0 symbols delivered on sym_data
0x0027   REPORT_DROPS  RO    0            15:0 reports dropped
0x0028   REFERENCE     RO    0            4:0 reference finger (0 while not valid), 8 valid
0x0029   STEPS         RO    0            15:0 common steps made
=======  ============  ====  ===========  ==========================================================

Counters wrap at 2^16. The staging registers 0x0011 to 0x0017 hold one
finger's assignment. The CMD write that assigns finger f copies them into
finger f when the checks pass. ``FRAME_CHIP`` and ``OVSF`` are stored as written,
and their ranges are checked only at the assignment (check 4 under
Assignment).

Each finger f has four read-only registers at 0x0100 + 4f.

=============  ============  =================================================================
Address        Name          Fields
=============  ============  =================================================================
0x0100 + 4f    F_STATE       11:0 pointer, 12 assigned, 13 estimate valid, 14 re-base pending,
                             15 out of lock (cleared by the next assignment)
0x0101 + 4f    F_CHIPS       15:0 chips despread since the assignment
0x0102 + 4f    F_STRENGTH    15:0 on-time energy of the last decision, bits 27:12 of acc_o
0x0103 + 4f    F_SYMBOL      15:0 index of the DPCH symbol in progress
=============  ============  =================================================================

While a finger runs, its F_STATE pointer advances by 8 in every round, and by
one position more or less in a round that makes a move or commits a re-base.
A commit clears bit 14 in the same cycle, so no read shows the re-base step
without the cleared flag or the reverse.

An unassigned finger's pointer, ``F_CHIPS``, ``F_STRENGTH`` and ``F_SYMBOL``
keep their last values. An assignment loads the pointer and ``F_SYMBOL`` and
clears ``F_CHIPS``. ``F_STRENGTH`` changes only at the finger's window ends.

Assignment
----------

A CMD write with op 1 assigns finger f from the staging registers. It is
checked in this order, and the first failing check gives the status.

1. ``f`` must be below NUM_FINGERS, or the status is BAD_VALUE.
2. Finger ``f`` must be unassigned, or the status is BUSY.
3. The on-time delay ``(W - PTR[11:3]) mod 512`` must lie in 8 to 500, where W
   is ``WRITE_CHIP[8:0]`` when the CMD word is taken, or the status is RANGE.
4. ``FRAME_CHIP`` must be below 38400 and ``OVSF`` below SF, or the status is
   BAD_VALUE.
5. The progress ``Q = SYMBOL * SF + FRAME_CHIP mod SF`` must lie within
   ``(R - 6) * SF`` chips (inclusive) of the progress of every assigned finger,
   as a signed difference modulo ``2^16 * SF``, where R is the deskew region
   size, or the status is SPREAD.

While the checks run, ``host_in_ready`` is low. It is low for at most
NUM_FINGERS + 13 cycles after the CMD word of an assignment and at most 6 after
a release, while fewer than three earlier reply words wait. A rejected assignment changes nothing. A CMD write with op 2 releases finger
f: it stops despreading at once, its pending move and re-base are dropped, and
its combining range ends at its last stored symbol. Releasing an unassigned
finger is allowed and changes nothing. A CMD write with op 0 or 3, or with a
finger at or above NUM_FINGERS, gives BAD_VALUE. A DPCH write while fingers are
assigned gives BUSY before its value is checked.

Requests that meet
------------------

The following rules fix the outcome where two requests meet on one register or
resource.

- A CMD word is handled completely before the next request word is taken, so
  an assignment always uses the staging values written before it.
- A host release and a tracker move of the same finger in one cycle: the
  release wins and the move is dropped.
- A DPCH write while any finger is assigned is refused with BUSY.
- A write of NCO_FREQ takes effect from the next output interval. A write of
  CTRL.RUN takes effect at the next chip boundary of the resampler.
- A write of ``TRACK_CFG.WINDOW`` applies to every finger's window in progress,
  which then ends at the first valid pilot symbol that brings its count to 2^K
  or more.
- A common step that takes effect while ``host_in_ready`` is low after the CMD
  word of an assignment may or may not re-base the new finger, so the order is
  free. Every later step re-bases it.
- A read of a counter gives its value in the cycle in which the reply word is
  formed. Events in the same cycle may or may not be counted, so the order is
  free.
- A deskew bank write and a combiner read in the same cycle: the write goes
  first and the read waits one cycle.
- A reply and a report both waiting: the reply goes first.

Resets
======

``rst_n`` resets the core domain. While it is asserted, ``host_in_ready``,
``host_out_valid`` and ``sym_valid`` are low, every register returns to its
reset value and every finger is unassigned. The input FIFO's read side is
emptied, and the sample side learns of it through the FIFO handshake, drops its
write pointer to empty and stops writing until the core side is running again.
``host_in_ready`` is low at the first three rising edges of ``clk`` after
``rst_n`` rises and high at the fourth, so a word offered in the first cycle
after the reset is taken at that fourth edge.

``sample_rst_n`` resets the sample domain alone. The core domain keeps running:
the host link answers, and the core side sees the FIFO handshake drop and
handles it as a timeline break. Its LOST report is raised at the fourth rising
edge of ``clk`` after ``sample_rst_n`` falls. Both FIFO pointers return to
empty. Writing starts again after the sample side has left reset and the core
side has seen it.

In test mode the reset synchronizers pass the reset ports straight through, and
every SRAM chip select is held inactive.

Timeline breaks
===============

A lost sample, from a FIFO overflow or from a reset of the sample domain,
breaks the timeline. The block then

1. flushes the FIFO and restarts the resampler's timeline (index 0, phase 0),
2. marks every assigned finger out of lock and releases it,
3. counts the break in ``LOST_COUNT`` and sends a LOST report,
4. removes every stored symbol that is not yet offered, counts them in
   ``FLUSHED`` (region entries, queued symbols behind the offered one, and a
   symbol being summed, which counts as one, while the entries that the
   combiner has not yet taken for it count as region entries) and sends a FLUSH
   report, with a count of 0 too,
5. keeps ``sym_valid`` low after the offered symbol, if any, has been taken,
   until the host assigns fingers again and they produce symbols.

DRX idle
========

DRX idle is the state in which every finger is unassigned and ``CTRL.RUN`` is
0. The FIFO's read side and the NCO keep running, so the sample timeline and
the chip count hold, and the host link answers. The resampler, the fingers,
the tracker, the weighting unit, the deskew buffer and the combiner have their
clocks stopped, and no SRAM is accessed. A branch stops only when it is idle at
its edges: no common step in flight, no result waiting, and every symbol
delivered. To leave DRX idle the host sets ``CTRL.RUN`` and assigns fingers.
Samples in the banks from before DRX are never despread into a symbol (see the
specification, Fresh samples).
