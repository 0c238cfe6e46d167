.. ===========================================================================
.. specification.rst  LUGO-RAKE block specification
.. ===========================================================================

LUGO-RAKE specification
#######################

.. sectnum::

Design
======

LUGO-RAKE is the finger tracker of a WCDMA receiver, built as one flat block
(``lugo_rake``) on sky130hd. Two antennas deliver 8-bit I/Q samples at four
samples per chip (15.36 Msps) in the ``sample_clk`` domain. An asynchronous
FIFO brings them into the 106 MHz ``clk`` domain. There one timing NCO steers
two cubic Farrow resamplers, one per antenna, to eight phases per chip. The
eight phases of each chip are written to eight sample banks, one bank per
phase, which hold the last 512 chips of both antennas.

NUM_FINGERS finger engines read on-time, early and late samples from the banks
through a time-division read sequencer. Each finger descrambles the samples,
despreads the pilot (CPICH, SF 256) on all three taps and the dedicated channel
(DPCH, SF 4 to 512) on the on-time tap, for both antennas. A shared tracker
moves each finger in eighth-chip steps, aligns the NCO's grid to a reference
path by common steps and re-bases every pointer when the grid steps. A shared
weighting unit multiplies each data symbol by the conjugate of its finger's
channel estimate and sums the antennas. Four deskew banks align the fingers'
weighted symbols, and a combiner sums them onto the symbol stream to the
decoder. Configuration and reports travel as packets on the host link.

Ports, packets, registers and reset behaviour are specified in the LUGO-RAKE
interface document. This document gives the algorithms, exactly enough for the
reference model, and the implementation plan.

Data flow and rates
-------------------

The figures below follow from the clocks and are used throughout. A chip lasts
260.4 ns, so the core clock gives 27.6 cycles per chip at 3.84 Mcps, and 26.3
cycles when the sample clock runs 5% fast. A read round takes NUM_FINGERS + 1
cycles, 13 at the chosen 12 fingers and 21 at 20, so every finger despreads
one chip in each round and keeps up with the chip rate.

The following table lists the units in data-flow order.

==================  =====  ==============================================================
Module              Count  Function
==================  =====  ==============================================================
rx_fifo             1      asynchronous FIFO of 16 words, Gray pointers, restart handshake
timing_nco          1      phase accumulator, output index, common steps
farrow_resampler    2      cubic Lagrange Farrow filter for I and Q of one antenna
phase_writer        1      two chip buffers, one write of all eight banks per chip
read_sequencer      1      round schedule, bank addresses, capture and broadcast
finger              N      pointer, code generators, despreading, pending re-base
tracker             1      early-late decisions, reference path, common steps
channel_weighting   1      channel estimates and weighting of data symbols
deskew_buffer       1      four deskew banks, one region per finger, combining ranges
combiner            1      sum over fingers, output queue
host_link           1      request parser, registers, replies and reports
clock_control       1      clock-gate enables of every gated branch
==================  =====  ==============================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_512x32``, ``clock_gate``, ``sync_cell`` and ``reset_sync``.

Clocks, resets and modes
========================

The block has two clocks, two resets and two modes.

============  ===========================  =================================================
Name          Value                        Notes
============  ===========================  =================================================
clk           9.433 ns (106 MHz)           core domain
sample_clk    65.104 ns (15.36 MHz)        asynchronous to clk
shift mode    40.0 ns (25 MHz), both       same ports and clock names
rst_n         active low                   asynchronous assertion, release through reset_sync
sample_rst_n  active low                   asynchronous assertion, release through reset_sync
func          test_mode = 0, scan_en = 0   function
shift         test_mode = 1, scan_en = 1   scan shift
============  ===========================  =================================================

Uncertainty is 0.28 ns for setup and 0.05 ns for hold in both modes. Setup is
signed off at ss_100C_1v60, and hold at ss_100C_1v60 and ff_n40C_1v95, with 5%
on-chip variation and extracted parasitics.

The only signals that cross between the domains are the FIFO's Gray pointers,
its two handshake flags, its words (read only while the synchronized pointers
show them written) and the Gray count of dropped samples. Each crosses through
``sync_cell`` of two stages.

FIFO and restart handshake
==========================

The FIFO holds 16 words. The sample side writes a sample when ``rx_valid`` is
high, it is running and the FIFO is not full. A sample that finds the FIFO full
is dropped, counted in a 16-bit Gray counter that crosses to the core
(``SAMPLE_DROPS``), and ends the sample side's run.

Each side has a run flag, ``write_run`` on the sample side and ``read_run`` on
the core side, and each sees the other's through a synchronizer.

- Sample side. In IDLE, ``write_run`` is 0 and the write pointer is 0. IDLE
  lasts at least two sample cycles and ends when the synchronized ``read_run``
  is 0, into OFFER with ``write_run`` at 1. OFFER goes to RUN when the
  synchronized ``read_run`` is 1. In RUN samples are written. RUN goes back to
  IDLE on an overflow or when the synchronized ``read_run`` falls. A sample
  reset enters IDLE.
- Core side. After a core reset the core side waits for the synchronized
  ``write_run`` to be 0, then for it to be 1, and then sets ``read_run`` with the
  read pointer at 0. When the synchronized ``write_run`` falls while
  ``read_run`` is 1, the core side clears ``read_run`` and the read pointer, and
  signals a timeline break. It then waits for ``write_run`` to rise again.

Both pointers are therefore empty after either reset, and each side learns of
the other's restart from the other's run flag. Two details close races that a
short reset would otherwise open. After a core reset the core side ignores the
synchronized ``write_run`` for two cycles, so that its wait for 0 sees the
sample side and not the synchronizer's reset value. OFFER returns to IDLE if
the synchronized ``read_run`` does not rise within 16 sample cycles, so that a
core reset during OFFER cannot leave both sides waiting.

``SAMPLE_DROPS`` is kept on the core side from the synchronized Gray count. A
core reset clears it and a sample reset does not.

Timing NCO and resampler
========================

NCO
---

The NCO holds a phase register ``phi`` (29 bits unsigned: one integer bit and
28 fraction bits, in input samples), the 12-bit output index ``k`` and the
count of samples received since the timeline started. The output index gives
the bank position of each output: phase ``k[2:0]`` is the bank, and chip
``k[11:3]`` is the bank address. ``F`` is ``NCO_FREQ``, nominally 0x8000000
(half a sample), so there are two outputs per input sample and eight per chip.

The NCO runs on every sample read from the FIFO, in DRX idle too, so that the
chip count holds. For each sample ``s``, in order:

.. code-block:: text

   window = window[1:3], s          # x[n-1], x[n], x[n+1], x[n+2]
   received = received + 1
   if received >= 4:
       while phi < 2**28:           # outputs in the interval [n, n+1)
           emit output k at mu = phi[27:18]
           k = k + 1 (mod 4096)
           phi = phi + F
       phi = phi - 2**28

A write of ``NCO_FREQ`` takes effect at the next interval. Its legal range,
0.469 to 0.531 of a sample (6.25% either way), keeps every chip at least 3.75
input samples long, so that a chip never completes faster than a round even
with the sample clock 5% fast. With F just below half a sample and an
advancing step, one interval can hold four outputs. The
loop has no fixed count, and the next sample is not read from the FIFO before
all outputs of the interval are emitted; the FIFO absorbs the wait.

A timeline break sets ``phi``, ``k`` and ``received`` to 0.

Common step
-----------

A common step adds ``+2^27`` (retarding, direction ``d = -1``) or ``-2^27``
(advancing, direction ``d = +1``) to the position of the next output. The
position counts from the start of the interval whose window the resamplers
hold. While the NCO waits for the next sample that is the interval just
processed, so an advancing step with ``phi`` below ``2^27`` opens that
interval again (``phi = phi + 2^28 - 2^27``) and its outputs are emitted
before the next sample is read. A position before the start of the held
interval is limited to that start. A step that lands in a cycle in which an
output is emitted applies to the output after that one. The step takes effect in cycle 4 after the tracker's decision in
cycle 0, after three register stages of a balanced fanout tree. In the same
cycle every assigned finger registers a pending re-base with direction ``d``.
The NCO registers the position ``P``, the index ``k`` of the first output whose
phase includes the step, and sends it to the fingers through the same kind of
tree, where it arrives by cycle 7. An advancing step puts two outputs
half a sample closer together, so that the sample at a given instant moves one
position later in the banks, and a retarding step does the opposite. The
fingers' re-base keeps each of them on its own path.

Farrow resampler
----------------

Each of the four channels (I and Q of two antennas) is filtered alike. The
inputs are the window ``xm1, x0, x1, x2`` (8-bit signed) and ``m = mu``, a
10-bit unsigned fraction. All operations are exact integer operations, and
``>>>`` is an arithmetic shift right (rounding to minus infinity).

.. code-block:: text

   c3 = -xm1 + 3*x0 - 3*x1 + x2
   c2 = 3*xm1 - 6*x0 + 3*x1
   c1 = -2*xm1 - 3*x0 + 6*x1 - x2
   c0 = 6*x0
   v2 = c2 + ((c3 * m) >>> 10)
   v1 = c1 + ((v2 * m) >>> 10)
   v0 = c0 + ((v1 * m) >>> 10)
   y  = sat8((v0 * 171 + 512) >>> 10)     # v0 / 6, rounded; sat8 limits to -128..127

These are the cubic Lagrange coefficients times six, evaluated by Horner's
rule. The output word of index ``k`` is {ant1 Q, ant1 I, ant0 Q, ant0 I}, the
same order as the rx word. The datapath is pipelined over five cycles.

Run control and fresh samples
-----------------------------

The resampler starts when ``CTRL.RUN`` rises and again at each timeline break
while RUN is 1. It stops, at a chip boundary, when RUN falls. After a start,
an output is written to the banks only if it belongs to a chip whose phase-0
output was emitted at a sample with at least four samples received since the
start, so that every filter window holds new samples and every written chip is
complete. The samples received since a start are counted from the ``CTRL.RUN``
write. Whether a sample that arrives within five clk cycles after the write is
counted is free, since the start takes up to that long to reach the resampler.

The fresh count is the number of chips written since the start, saturating at
512, and it is 0 after a core reset or a timeline break. A stop clears it at
the end of the round of the last chip written, so that round still counts its
own chip like any other. A chip read by
a finger is fresh when ``D + 1 < fresh``, where ``D`` is the finger's on-time
delay in chips (see Read rounds). A pilot or data symbol that holds a chip
that is not fresh is discarded whole: it is not used for the channel estimate,
the tracker or the deskew buffer. Samples left in the banks from before DRX
idle, a core reset or a timeline break are therefore never despread into a
symbol.

Sample banks and read rounds
============================

Chip buffers and writes
-----------------------

``phase_writer`` gathers the eight outputs of one chip in one of two chip
buffers. When phase 7 arrives the chip is complete and waits for the write slot
of the next round. It writes all eight banks in one cycle, phase ``f`` to bank
``f`` at address ``c = k[11:3]``. Two buffers let one chip wait while the next
is gathered, since after an advancing step a chip can complete three input
samples after the previous one (about 19 cycles).

Chips come faster than rounds only when the sample clock runs at about twice
its rated frequency or more. The NCO reads a sample in one cycle and emits one
output in each following cycle, so at NCO_FREQ's lower limit a chip takes at
least 11.75 cycles (3.75 reads and 8 outputs), and a round takes 13 at 12
fingers. A chip whose phase-0 output arrives while both buffers hold complete
chips is then dropped whole, unless the older of the two is written in that
same cycle. None of its outputs is stored and no round writes it. The next
chip that is stored is written as a first chip, so its round sets the fresh
count to 1 (see Run control and fresh samples) and no finger despreads across
the gap. Samples that come faster than the NCO reads them fill the FIFO, and
its overflow breaks the timeline as usual.

Read rounds
-----------

Each written chip starts one round of ``read_sequencer``. A round has one write
slot and then one read slot for each finger, NUM_FINGERS + 1 cycles in all. A
round always completes, and the next one starts as soon as both the round and
the next chip are ready. In the write slot the completed chip ``W`` is written.
In the slot of finger ``i`` the finger's three samples are read from three
different banks through port 0.

A finger pointer ``p`` has 12 bits, chip ``c = p[11:3]`` and phase
``f = p[2:0]``. The on-time sample is at ``p``, the early sample at ``p - 3``
and the late sample at ``p + 3`` (three eighths of a chip each way), all modulo
4096, so the three lie in three different banks. The on-time delay of the
finger is ``D = (W - c) mod 512``, with ``W`` the chip written in the round.

SRAM read data arrives after the falling edge. Each bank's read word is
captured at the next rising edge in registers placed within 100 um of the bank's
output pins. The three selected words then travel to the fingers through
register stages of at most 1.2 mm of wire each. Every finger takes the words
tagged with its own slot.

Legal range
-----------

An on-time pointer is legal when ``8 <= D <= 500``. The early sample is then at
most 502 chips old, clear of the chip that the next write slot overwrites
(512 chips old). An assignment with an illegal pointer is refused with RANGE.
A tracker move is checked with ``D`` of the finger's next round after the
decision, at the moved pointer. A move that would leave the legal range is not
made, is reported (RANGE report) and changes nothing else. A re-base may take a
pointer one position beyond the range, which the 502-chip margin allows.

Finger
======

Assignment and state
--------------------

An assignment loads the pointer, the code generator states, the chip-in-frame
counter, the DPCH symbol index and the OVSF code from the staging registers.
The finger starts with the next round. In each round it despreads the chip at
its pointer, then advances the pointer by one chip (``p = p + 8``) plus any move
due, and its chip-in-frame counter by one (from 38399 to 0).

Scrambling code
---------------

Each finger has two 18-bit shift registers, ``x`` and ``y``, with bit ``j``
holding element ``i + j`` of the sequence. At each chip

.. code-block:: text

   zi = x[0] ^ y[0]
   zq = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11]
        ^ y[12] ^ y[13] ^ y[14] ^ y[15]
   x  = {x[7] ^ x[0], x[17:1]}
   y  = {y[10] ^ y[7] ^ y[5] ^ y[0], y[17:1]}

and after chip 38399 of a frame ``x`` is reloaded from ``X_FRAME`` and ``y`` is
set to all ones. The code values are ``cI = 1 - 2*zi`` and ``cQ = 1 - 2*zq``.
These are the downlink scrambling code's generators and its Q-branch masks for
the shift of 131072 chips. The host computes the states for a code number and
chip.

Descrambling and despreading
----------------------------

For each tap (early, on-time, late) and antenna, with the 8-bit sample
``(I, Q)``,

.. code-block:: text

   dI = cI*I + cQ*Q
   dQ = cI*Q - cQ*I                     # 9-bit signed

The pilot sums accumulate ``dI`` and ``dQ`` over the 256 chips of a CPICH
symbol, which starts at every chip-in-frame that is a multiple of 256, on all
three taps of both antennas (12 sums of 18 bits). The data sums accumulate
``ovsf * dI`` and ``ovsf * dQ`` of the on-time tap over the SF chips of a DPCH
symbol, which starts at every chip-in-frame that is a multiple of SF, for both
antennas (4 sums of 19 bits). The OVSF value of chip-in-frame ``t`` is

.. code-block:: text

   ovsf = 1 - 2 * parity((t mod SF) & bitreverse(OVSF, SF_LOG2))

where ``bitreverse`` reverses the SF_LOG2 low bits of the code number.

A symbol is complete when the finger despread every chip of it. The first
symbol after an assignment is complete only if the assignment starts at its
first chip. An incomplete or stale symbol is discarded. The DPCH symbol index
starts at ``SYMBOL`` and counts up by one at the end of each DPCH symbol,
modulo 2^16.

When a pilot symbol and a DPCH symbol end on the same chip, the pilot symbol is
handled first, so the data symbol is weighted with the estimate that includes
that pilot symbol.

Pending re-base
---------------

A pending re-base holds a direction ``d`` and the position ``P``. While it is
pending, each of the three sample positions ``s`` is read at ``s + d`` if
``(s + d - P) mod 4096 < 64`` (at or just after ``P``) and at ``s`` otherwise.
When the early sample's re-based position is at or after ``P``, the re-base is
committed after that chip (``p = p + d``) and cleared. It is also committed and
cleared after 512 rounds, and dropped when the finger is released. The
64-position window holds because every finger reads at least 8 chips behind the
newest and moves at most one position in a round, so its samples reach ``P``
from behind and pass it by less than 64 positions before the early sample does.

Tracker
=======

The tracker is shared and handles each finger's valid pilot symbols in turn.
For each tap ``T`` of early, on-time and late, the energy is

.. code-block:: text

   e_T = sum over antennas of (TI >>> 6)^2 + (TQ >>> 6)^2

It accumulates ``acc_d = acc_d + e_E - e_L`` and ``acc_o = acc_o + e_O`` per
finger, over 2^K valid pilot symbols (``TRACK_CFG.WINDOW``). At the end of the
window, with ``TS = TRACK_CFG.THRESHOLD``,

- if ``acc_d > acc_o >> TS`` the finger moves one position earlier (``-1``),
- if ``-acc_d > acc_o >> TS`` it moves one position later (``+1``),
- otherwise it does not move,

and both sums restart. ``acc_o`` of the window is kept as the finger's
strength. After a move is made, the finger's next valid pilot symbol was
despread at the old position, so it is not accumulated, and the next window
starts with the pilot symbol in which the move takes effect.

``CTRL.TRACK`` and the legal range are taken at the decision. With
``CTRL.TRACK`` at 0, windows still end, ``F_STRENGTH`` is set, the reference is
revised and common steps are made, but no move is decided and nothing is
reported. A move decided with ``CTRL.TRACK`` at 1 and within the range is made
at its chip, whatever ``CTRL.TRACK`` is by then. A move decided on the pilot
symbol that ends with chip-in-frame ``t`` takes effect at the first chip of the
pilot symbol after the next one (chip-in-frame ``t + 257``).

Reference path and common steps
-------------------------------

The reference is one assigned finger with a valid estimate. In mode strongest
(``CTRL.REF_MODE`` = 0) a finger becomes the reference at its decision when
there is no reference, or when its strength exceeds the reference's strength
by more than one eighth (``strength > ref + (ref >> 3)``), compared on the
whole ``acc_o`` of the two windows. The margin stops
two paths of equal strength from taking turns. In mode earliest it is the finger with the smallest path offset
``(p - 8 * (t mod 512)) mod 4096``, compared with the current reference as a
signed 12-bit difference, where ``t`` is the finger's chip-in-frame. The choice
is revised at every decision. Whether the decision on a finger's first valid
pilot symbol already sees the estimate made from that symbol, and so whether
the finger can become the reference at that decision, is free.

After each decision that leaves its finger as the reference, while
``CTRL.STEP`` is 1, no earlier step is in flight and no assigned finger holds a
pending re-base, the tracker makes a common step when the reference's on-time
phase ``f`` (after its own move) is not 0. The step retards for ``f`` of 1 to 3
and advances for ``f`` of 4 to 7. The re-base of every finger then moves each
pointer by ``d``, so the reference's phase moves one position toward 0 while
every finger stays on its own path. A step is in flight from its decision until
the fingers register its re-base. Steps are counted in ``STEPS``.

Channel weighting
=================

For each finger and antenna the channel estimate ``h`` (19-bit complex) is
taken from the on-time pilot sum ``O``, rotated by the pilot's phase:

.. code-block:: text

   r = (OI + OQ) + j (OQ - OI)          # O * (1 - j)
   first valid pilot symbol after the assignment:  h = r
   later:  hI = hI + ((rI - hI) >>> kf),  hQ = hQ + ((rQ - hQ) >>> kf)

with ``kf = WEIGHT_CFG.FILTER``. The estimate is valid from the first valid
pilot symbol. A data symbol ``D`` that ends while the estimate is not valid is
discarded. Otherwise, with ``g = h >>> 9`` (10-bit complex) and
``ws = WEIGHT_CFG.SHIFT``,

.. code-block:: text

   yI = sum over antennas of gI*DI + gQ*DQ
   yQ = sum over antennas of gI*DQ - gQ*DI
   symbol = {sat16(yQ >>> ws), sat16(yI >>> ws)}

Deskew and combining
====================

Weighted symbols reach the deskew buffer in the order in which their
fingers despread their last chips, and in finger index order among symbols
that end in the same round.

Regions
-------

The four deskew banks hold 2048 entries. Finger ``f`` has a region of
``R = floor(512 / ceil(N / 4))`` entries in bank ``f mod 4``, starting at
address ``(f div 4) * R``, used as a circular queue of weighted symbols. R is
170 at 12 fingers (128 at 16 and 102 at 20), above the 96 symbols per finger
that the plan sets. At 12 fingers the spread limit ``(R - 6) * SF`` is 656
chips at SF 4, wider than the legal range, so at SF 4 the legal range binds
first.

Combining range
---------------

Each finger has at most one combining range, from a start index to an end
index. Its region state is IDLE, OPEN or CLOSED.

- IDLE. The next weighted symbol ``j`` from an assigned finger opens a range
  if the region is empty. If the combiner is not active, the range starts at
  ``j``, the symbol is stored and the combiner becomes active with ``J = j``.
  If ``j`` is at or after the combiner's next index ``J`` (signed 16-bit
  difference), the range starts at ``j`` and the symbol is stored. If ``j`` is
  before ``J``, the range starts at ``J`` with nothing stored and the symbol is
  discarded, so that a finger on a later path joins a running stream. The
  combiner then waits for it once, by its lag, which the spread check bounds.
- OPEN. A symbol with the next expected index (the range start, then one more
  than the last stored) is stored. A symbol before the expected index is
  discarded. A symbol after it would leave a hole, so the range ends at the
  last stored symbol (CLOSED) and the symbol is discarded. If the region is
  full the symbol is dropped and counted (``DESKEW_DROPS``, DROP report), and
  the range ends at the last stored symbol (CLOSED). A release also ends the
  range at the last stored symbol. Symbols from an unassigned finger are
  discarded.
- CLOSED. Symbols from the finger are discarded. The state returns to IDLE
  when the region is empty and the combiner has passed the end index. A new
  assignment of the finger therefore starts combining only after its old range
  has been combined.

Combiner
--------

While active, the combiner forms symbol ``J``. The participants are the
fingers whose range holds ``J``. It waits until every participant has stored
``J``, takes each participant's entry, sums the I parts and the Q parts and
limits each sum to 16 bits, and queues the symbol. If no range holds ``J`` but
some range starts after ``J``, it queues a zero symbol. If no range exists and
no symbol is stored, the combiner becomes inactive. ``J`` then counts up by one.

The output queue holds four symbols, the one on offer among them. A full
queue stops the combiner, and full regions then drop symbols as above.

A timeline break closes every range, empties every region and the queue but for
the symbol on offer, counts the removed symbols in ``FLUSHED`` and makes the
combiner inactive. The symbol on offer stays until the decoder takes it.

Floorplan
=========

The die is 2655 x 2195 um (5.83 mm2, aspect 1.21:1). Its width holds three
macro columns and two fields of logic, and its height two macro pairs and the
middle band. Each SRAM macro (683.1 x 416.54 um) is used through port 0 only,
whose data pins (din0, dout0, wmask0, addr0[1:0]) lie on the south edge of
the master and whose control pins on its west edge within 185 um of it. Each
pair therefore has its upper macro in R0 and its lower macro in MX, so that
both data edges face the strip between them, which holds the pair's write,
address and capture registers. The idle port-1 edges face the die edge or
the middle band.

The following table gives the columns from west to east.

====================  ========  ============================================
Column                Width um  Contents
====================  ========  ============================================
West keep-out         34.04     routing to the west column's control pins
West sample column    683.10    SB0/SB1 north, SB2/SB3 south
Channel               80.04     strip nets of both sample columns
East sample column    683.10    SB4/SB5 north, SB6/SB7 south
Finger field          457.24    fingers, tracker, weighting, host link
Deskew column         683.10    DB0/DB1 north, DB2/DB3 south
East keep-out         34.38
====================  ========  ============================================

The following table gives the rows from south to north. Each macro's top edge
lies 0.8 um above a line of the 6.9 um global-route tiles, which routed
clean where other offsets overflowed.

====================  =========  ===========================================
Row                   Height um  Contents
====================  =========  ===========================================
South keep-out        25.86
South lower macros    416.54     SB3, SB7, DB3 (MX)
South strips          73.39      interface registers of the south pairs
South upper macros    416.54     SB2, SB6, DB2 (R0)
Middle band           335.56     FIFO, NCO, resamplers, phase writer, read
                                 sequencer (west); deskew control and
                                 combiner (east)
North lower macros    416.54     SB1, SB5, DB1 (MX)
North strips          73.39      interface registers of the north pairs
North upper macros    416.54     SB0, SB4, DB0 (R0)
North keep-out        20.70
====================  =========  ===========================================

Every macro has a 10 um halo and stands at least 20 um from the die edge.
The core ends under the outer halos, so no row shorter than 14 um lies beside
a macro, and taps stand every 14 um along each row.

Channels are sized from the nets that cross them. A global route of the
first placement took 173 to 185 nets through the channel, which now has
260 tracks on met2 and met4 (about 70%), and 66 to 91 nets through each
keep-out, which has 111 (at most 82% at the south-west corner, where detours
round the macros add to the control nets). Soft placement blockages cover the
channel beside each macro row and the last 30 um at both ends of every pair
strip, whose mouths carry every strip net; global routing overflowed there
before they were added (run record R03).

Utilization is the area of standard cells and taps over the area of the rows
that no macro, halo or hard blockage covers, per region. At the first
placement the regions reached 29 to 57% (R02). Scan added 11.8% of cell area,
which took three regions to 61 to 62% on the first 2700 x 2250 um die, so
the die grew to 2760 x 2300 um (R05). The outline goal of the
specification's limits (at most 6,150,000 um2) then narrowed the strips and
the channel, the sparsest regions, to the present die at 56.8% placed
(layout run L21, R07); the fitted wire RC of layout run L24 placed 58.0%,
and the estimates from the extraction rules of layout run L27 57.2%, which
layout runs L29, L34, L39, L40 and L41, the layouts of releases 1.2 to 1.6,
keep. The local clock gates of release 2.0 removed the hold multiplexers,
and the 2710 x 2240 um die then placed 50.1% (L47), so the outline shrank
at 1.2:1 to 2655 x 2195 um, which places 55.9% (L50, R22). With the
estimates on placed nets fitted to the block's routed nets, the present
layout places 57.9% (layout run L56).

Pins stand on their interface's edge: rx_*, sample_clk and sample_rst_n on
the west edge of the middle band (met3), host_*, clk and rst_n on the north
edge of the finger field (met2), sym_* on the east edge of the middle band
(met3), and the test ports on the south edge of the finger field (met2).
Every pin keeps the order of release 1.7 along its edge, at the same share
of its interface's span (flow/lugo_rake/pin_places.tcl, generated from the
final DEF of L41).

The power grid has met1 rails, met4 vertical straps 1.6 um wide over the
standard-cell regions (each net every 54.28 um, stopping at the halos) and
met5 horizontal straps 4.8 um wide every 27.2 um over the whole die, which
land on the macros' met4 supply rings and are the block's VDD and VSS pins.
At that width every met4 to met5 crossing takes three via4 cuts, which keeps
the crossings of the SRAM rings next to the supply pins within the kit's
average current limit of 2.49 mA per cut.

Clock gating and DRX idle
=========================

The clock is gated at two levels. Root gates stop whole branches in DRX
idle, and local gates inside the units stop each register group in the
cycles in which it does not load. Every gate is a
``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, with the
scan enable on SCE.

Root gates
----------

The clock enters on the north edge and runs as a trunk to the die centre, where
the root clock gates stand. There is one gate for each finger, one for the
resampler, phase writer and read sequencer together, one for the tracker, one
for the weighting unit and one for the deskew buffer and combiner. The FIFO's
read side, the NCO, the host link, ``clock_control`` and the reset synchronizers
are on the always-on branch. The register file is written through its own
enable-gated clocks.

``clock_control`` opens a branch when its unit has work and closes it only when
the unit is idle at its edges: no finger assigned or result waiting, no common
step in flight, no symbol stored or queued. Every branch runs in reset. The
root gates, their enables and their places are those of release 1.7.

Local gates
-----------

At full load the registers and the clock network drew 92% of the standard
cells' power on layout run L41, and most register groups change in fewer
than 1% of cycles (run record R21). A register group is the set of
registers that can change only under one load condition, the OR of the
branches that assign them. A group of eight bits or more whose condition is
false in most cycles has a local gate of its own, placed under the root gate
of its unit's branch (the host link's under the always-on branch). The
gate's enable is the group's load condition, and the group's hold
multiplexers are removed, so its registers load in every cycle in which the
gate is open. A wrong enable therefore changes a stored value, which shows
at a port and not only in power. A choice between two loaded values, such
as an assignment against a step, stays as a data multiplexer.

No gate enable carries a reset term. A group whose registers have an
asynchronous reset takes its reset values from the clear pins, which need no
clock edge, so its gate stays closed in reset like any other. The register
file's write gates follow the same rule. A group without reset holds its
value through reset exactly as it did behind its hold multiplexer.

Release 2.0 opened these gates in reset, because a simulation from a random
start sees no falling edge of the synchronized reset when the synchronizer
already starts low, and its registers then reset only at clock edges. That
is a property of the simulation, not of the hardware, and the term was the
worst setup path of layout run L50 (+0.093 ns at ss_100C_1v60). The
testbench therefore starts its first core reset with three clk edges of
rst_n high, so that ``core_rst_n`` is high and falls as an edge at every
register with a clear.

The following table lists the local gates by unit. Counts are for
NUM_FINGERS = 12, and the register counts are those of the synthesized
netlist whose hold multiplexers were removed.

==================  ======  =========  =================================================================
Unit                Gates   Registers  Main groups and their load conditions
==================  ======  =========  =================================================================
finger (each)       10      542        accumulator low halves (despread), high halves (chip_done),
                                       code generators (assign or chip_done), counters (the same, with
                                       reset), symbol count, held DPCH symbol (chip_done at data_end
                                       with data_valid), pointer, positions (round_positioning),
                                       assignment registers, re-base position
read_sequencer      10      458        captured word of each bank (issued), selected words, broadcast
tracker             36      1,591      intake, scaling, squares, energies and windows per finger,
                                       strength per finger, decision, reference, step count
channel_weighting   30      1,273      estimates per finger and antenna (update of that pair),
                                       update, operands, products, totals, weighted symbol
deskew_buffer       75      1,151      input, decision and request stages, bank address, write and read
                                       data of each bank, region pointers, fill level and indices of
                                       each finger
combiner            12      454        combine index, sums of each bank, pair, total, symbol, queue
host_link           31      863        word, request, cursor, command, checks, reply and report
                                       entries, event counts, output word
phase_writer        23      597        tags, chip buffer words and addresses
==================  ======  =========  =================================================================

Registers that load in every cycle (pipeline valid bits, delay lines,
synchronizers) and groups under eight bits stay on their branch clock. The
FIFO and the NCO stay as they are.

Enable timing
-------------

A local gate's clock pin sits ahead of the gate itself and its group's own
small tree, so its edge comes earlier than the registers' edge by the
gate's delay and that tree's insertion delay, about 0.65 to 2.0 ns at
ss_100C_1v60 depending on the group's spread. An enable must settle that
much earlier than a data input, and its setup is checked at the gate's
latch at every corner like any other path. Most
enables are register outputs or a few gates on the unit's own registers.
The host link's report entries take theirs from ``report_load``, which is
computed one cycle ahead from the next values of the events, the report
enable and the report pointers, because the report condition passes the
whole event decode. Where another unit's register or a port takes part in a
load condition in the same cycle (the combiner's symbol queue behind
``sym_ready``, the host link's word behind ``host_in_valid``), the enable
cannot be registered ahead exactly and stays combinational; its slack at
the gate is judged in every layout run.

Hold across the two levels needs no margin of its own. An enable is
launched by registers below the gate, whose clock arrives later than the
gate's, so a new enable reaches the latch after the edge that closed it.
The root gate's enable comes from ``clock_control`` on the always-on branch,
as in release 1.7.

Test mode and scan shift
------------------------

SCE of every gate, root and local, is ``scan_en``, so every branch runs
during shift. A chain that passes between two root branches (a root gate's
or the always-on branch) goes through a lockup latch. Registers behind one
root gate share its upper tree, which the tree builder balances, so a step
between two local gates of one root branch has no latch and is timed for
hold in shift mode like any other path. In the capture cycle the gates follow their functional
enables, which the chains have just loaded. Test mode also holds the SRAMs
deselected, as before.

Placement and tree
------------------

The root gates stand at the die centre as before. Each local gate is placed
by the placer, which draws it to the registers of its group, and the tree
builder builds each gate's own tree out to its registers. The tree builder
balances register clock pins against each other, leaf against leaf, with
every gate timed as a cell on the way: a local gate's pin is reached
earlier than an ungated register of its branch by the gate's delay and its
own tree. The skew bound of 0.25 ns holds over register clock pins only.

The clock enters at the north pin, about 1,450 um of wire from the
root-gate block. Two clkbuf_16 placed by the flow, one at the pin and one
halfway, carry it to one clkbuf_16 beside the block, which drives the 16
root gates and the always-on branch. The always-on branch starts behind two
clkbuf_16 of its own in the block, the first of which stands in for a root
gate's delay. Local gates whose groups still arrive more than 0.15 ns
before the clock's mean get a clkbuf_4 ahead of their clock pin, and so do
the leaf buffers of registers that hang on a root gate or the always-on
branch with no local gate ahead of them, since their path has one gate
fewer.

A local gate's registers stand where the placer puts the logic that they
serve. The fingers' carry and despread gates serve registers over 1,800 to
2,500 um of width plus height, their trees ran up to 1.8 ns below the gate,
and the tree builder balanced every other group to them. A local gate whose
registers spread over more than 1,800 um is therefore cut into copies,
each at the centre of a part of its registers no wider than that, with the
same enable and test enable (25 gates, 27 copies). A wider cut brought the
mean arrival lower still but drew more clock network power than release
2.0's 32.47 mW (run record R28).

The tree builder aims at 0.22 ns of slew at the register clock pins, which
keeps them within sign-off's 150 ps at tt_025C_1v80. After routing, the ECO
stage evens out what the routes changed at the slow corner: tree buffers
and gates with edges over 0.20 ns on the way to a register more than
0.25 ns after the mean take the next size up, a tree buffer whose register
clock pins are all more than 0.25 ns before the mean gets a clkbuf_4 ahead
of it, and the driver of a register clock pin over 0.22 ns takes the next
size up or is split.

The following table gives the depth budget of a register's clock path at
ss_100C_1v60, in cells and in delay from the pin, against the tree stages of
L50, of the trunk's first layout and of the present layout L56. The figures
are the tree stage's estimates (run records R24 and R28). L56's are read
from the stage's database, whose routing layer range the estimate takes,
and its cell counts are means over the register paths.

================  ==================  ==================  ================  ================
Stage             L50 cells / ns      Budget cells / ns   Trunk tree stage  L56 tree stage
================  ==================  ==================  ================  ================
Trunk             6 to 9 / 2.73       3 / 1.6             3 / 1.56          3 / 1.42
Root gate         1 / 0.38            1 / 0.45            1 / 0.41          1 / 0.40
Upper tree        4 to 15 / 2.14      5 / 2.0             2 to 12 / 2.01    5.9 / 2.23
Local gate        1 / 0.38            1 / 0.45            1 / 0.40          1 / 0.34
Leaf tree         0 to 7 / 1.17       3 / 1.0             0 to 6 / 1.04     2.2 / 0.83
Mean arrival      6.61                5.2                 5.24              5.55
================  ==================  ==================  ================  ================

The clk insertion delay at ss_100C_1v60 must be no longer than that of
release 1.7, because the modem top balances its tree to it. It is judged
on two figures: the mean clock arrival at the registers in sign-off's func
mode (5.23 ns on L41), and the largest clk tree path of the slow timing
view, taken with a 0 ns edge at the pin (5.19 ns on L41).

Resets and DRX idle
-------------------

In reset every root gate is open and every local gate is closed, since its
group's registers take their reset values from their clear pins. Enables
leave their reset values one cycle after ``reset_sync`` releases
``core_rst_n``. The sample reset acts only on the
FIFO's write side, which has no local gate. In DRX idle a root gate stops
all gates below it; their latches stay transparent while the clock is low
and follow their enables, so the first edge after the branch reopens
carries the enable of that cycle.

Power
-----

The saving of each unit is bounded by the register and clock-network power
of its gated registers on L41 (run record R21), since their load share is
under 1% for most groups, less about 15 uW for each new gate. The
following table gives that bound by unit.

==================  ===============  ===============  ==============
Unit                Registers and    Share of its     Expected
                    clock on L41 mW  registers gated  saving mW
==================  ===============  ===============  ==============
finger (each)       5.75             93%              5.2
tracker             13.66            92%              12.0
channel_weighting   10.24            93%              9.1
deskew_buffer       8.90             94%              7.2
host_link           8.16             74%              5.6
phase_writer        4.32             98%              3.9
read_sequencer      5.64             66%              3.6
combiner            3.89             85%              3.1
all units                                             106.6
==================  ===============  ===============  ==============

The bound is reached only where a gated group's tree stops whole, so the
standard cells' 150.1 mW should fall by somewhat less than 106.6 mW, well
past the quarter that the target asks for.

Release 2.0 has the following targets of its own, at tt_025C_1v80 on
sign-off's workload run.

==============================================  =================  ==========
Figure                                          Release 1.7 (L41)  Target
==============================================  =================  ==========
Power of the block                              277.75 mW          240 mW
Standard cells (clock, sequential, logic)       150.1 mW           112.6 mW
DRX idle against full load (own check)          8.9%               15%
clk insertion delay at ss_100C_1v60, mean       5.23 ns            5.23 ns
==============================================  =================  ==========

The SRAM macros' Liberty charges the same internal power at each clock edge
whether the macro is selected or not (clk0 in all four states of csb0 and
web0), so a select whose read nothing uses costs nothing in the figure, and
the macros' clocks keep their leaf nets. The block's power figure holds
31.6 mW of SRAM power from that typical-only Liberty and the 8 mW per macro
that the specification's limits add, so it is an estimate.

In DRX idle standard-cell power must be at most 15% of full load.

Size
====

NUM_FINGERS is the sizing parameter, 16 by plan and 8 to 20 accepted. It was
set at the first synthesis to come nearest 90,000 cells, which gave 12
fingers (88,492 cells, against 92,648 at 13; run record R01).
