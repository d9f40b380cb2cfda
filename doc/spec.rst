==========================
maracaibo-rc specification
==========================

Design
======

maracaibo-rc is the constant-bit-rate rate controller of one HEVC encode pipeline. It picks one QP
offset for every 32-line CTU row of a 4:2:0 frame, without lookahead, before that row's entropy
pass. Each transform coefficient of the row is quantized at every candidate QP in parallel, and the
coded bits that each QP would cost are estimated from level statistics. The estimate is corrected by
what the same row of the previous frame really cost, and a virtual-buffer check then picks the
offset.

The block is hardened as one flat level, ``maracaibo_rc``, on ASAP7 at 1.0625 GHz (941 ps). It
holds about 50,000 placed cells and six ``fakeram_256x64`` SRAMs. The encoder chip has two encode
pipelines with one identical instance each. Ports, field layouts and the register map are given in
the maracaibo-rc interface document, and the chip-level view in the maracaibo-rc integration notes.

Coefficients enter on the west edge and decisions leave on the east edge. The floorplan follows
that order, from the CTU buffers in the west through the lanes to the controller in the east.

Release 1.1 is the base design, metal revision 1. Release 1.2 is metal ECO 1 on the base layers
of 1.1, metal revision 2, made with the spare cells and signal wiring alone. It changes two
functions: a floor on the history ratio (see Count booking) and the value of the ``ID`` register.
Release 2.0 is a new base with exactly the function of release 1.2, whose ratio floor and ``ID``
of 0x52430002 are now in the RTL itself. It is laid out once at 870 ps and signed off from that
layout at two speed grades (see Speed grades). Release 2.1 keeps that layout and changes only
the bench's reset sweep, whose windows are now set in time (see First transfer after a reset).
Everything else in this document holds for every release.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Notes
   * - ``rc_ingest``
     - AXI4-Stream slave. Decodes TUSER, writes each CTU into buffer A or B and queues one
       descriptor per finished transform block.
     - Drives ``s_coef_tready``: frame-boundary hold, row-end drain, room checks.
   * - ``rc_ctu_buffer`` (2)
     - Two ``rc_sram`` each, 2 x 256 x 64 bits, room for 2,048 coefficients. A CTU holds at
       most 1,536.
     - The buffers alternate by CTU.
   * - ``rc_scan_reader``
     - Reads every finished block back in reverse diagonal scan, two coefficients a cycle, with
       position, group and block flags.
     - SRAM data is registered beside the macro before it fans out.
   * - ``rc_broadcast``
     - Spine register that carries the coefficient pair towards every lane.
     - Each lane registers its own copy at its input.
   * - ``rc_lane`` (``LANES``)
     - Two ``rc_quant``, one ``rc_level_stats``, one ``rc_estimator``, the row accumulator and a
       one-row hold register.
     - The gated input register isolates the multipliers. It is never shared between lanes.
   * - ``rc_quant``
     - HEVC quantizer with register-set deadzone, truncating.
     - About a 16 x 15 bit product, pipelined.
   * - ``rc_level_stats``
     - Per 4x4 group in reverse scan: nonzero, greater-than-one and greater-than-two counts,
       remainder length with Rice update, last position.
     - Serial inside a group at two levels a cycle.
   * - ``rc_estimator``
     - Weighted sum of the counts with Q4.4 weights, in 1/16-bit units, summed over the row.
     - The weights are shared by every lane.
   * - ``rc_controller``
     - Row-end correction, virtual-buffer check and offset choice. Holds the outstanding-decision
       table and books returned bit counts.
     - Drives ``m_dec_*`` and ``s_bits_ready``.
   * - ``rc_frame_cmd``
     - Takes frame commands and holds the pending and the active frame parameters.
     - Drives ``s_cmd_ready``.
   * - ``rc_history``
     - Two ``rc_sram`` banks that alternate by frame, one word per CTU row, and a written-row
       count per bank.
     - A word is written once, when its row's count has been booked.
   * - ``rc_ratio_div``
     - Sequential divider, actual over estimated bits to Q2.14, saturating.
     - One quotient bit a cycle, off the decision path.
   * - ``rc_ring_node``
     - Register ring node on ``ring_clk`` with the shadow configuration and status registers.
     - Addressed by hop count, so both instances are identical.
   * - ``rc_config_cdc``
     - Carries the configuration to ``clk`` and the status back.
     - One four-phase handshake over holding registers.
   * - ``rc_sram``, ``rc_clock_gate``, ``rc_sync``, ``rc_reset_sync``
     - Wrappers for the SRAM with its clock gate, the ICG with test enable, the two-flop
       synchronizer and the reset synchronizer.
     - Every macro, gate and synchronizer sits behind one of these.
   * - ``rc_region_gate`` (3)
     - Enable flop and clock gate at the root of one clock region (see Clock gating).
     - Instances ``u_ingest_region``, ``u_lanes_region`` and ``u_control_region``.

``LANES`` is 4. Lane ``i`` works at offset ``i - floor((LANES - 1) / 2)``, so the four lanes cover
-1 to +2. ``LANES`` may lie between 4 and 8, and everything below is written for any value in that
range. It was set after the first synthesis to bring the placed count nearest 50,000 cells: each
lane costs about 6,500 cells and the rest of the block about 28,000, so six lanes gave 67,000 cells
and four give about 54,000 (run record r01). Hold buffers
at the SRAM inputs and scan add about a tenth to the synthesized count, so the choice is made on
the placed count.

Coefficient path
================

A transform block arrives in raster order, two horizontally adjacent coefficients a beat, and
blocks arrive in HEVC coding order. The last block of a CTU is a Cr block of at most 16x16
(128 beats) that directly follows its Cb block. The ingest packs two beats into one 64-bit word,
so a 4x4 group is four words, and the rows of a group alternate between the two SRAMs of a
buffer. The reader can then fetch a whole group row pair with one read of both banks, and the
final block's reads never wait for a write.

A block is read only after its last coefficient has been written. The reader sends one pair a
cycle to the spine, and every lane takes exactly two coefficients a cycle, which is the peak
input rate. The lanes have no backpressure. The controller takes the row sums of all lanes
together once the row's last pair has passed the estimators.

Algorithm
=========

The model and the RTL implement exactly the rules below. Every intermediate value is an exact
integer, and no sum or product wraps. Values are in 1/16-bit units unless they are named bits.

Scan order
----------

The up-right diagonal scan of an n x n grid walks the anti-diagonals d = 0, 1, 2 and so on. Each
diagonal runs from (x = 0, y = d) towards (x = d, y = 0), skipping positions outside the grid.
For a 4x4 group this gives the positions below, scan index 0 to 15.

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - (x, y)
     - 0,0
     - 0,1
     - 1,0
     - 0,2
     - 1,1
     - 2,0
     - 0,3
     - 1,2
     - 2,1
     - 3,0
     - 1,3
     - 2,2
     - 3,1
     - 2,3
     - 3,2
     - 3,3

A block of size N has G = (N/4)^2 groups, ordered by the same diagonal scan over the
(N/4) x (N/4) grid of groups, so group 0 is the DC group. Every block size is processed in
reverse: groups from G-1 down to 0, and inside each group scan indices 15 down to 0. Pair p of a
group carries scan indices 15-2p and 14-2p, the higher index first.

Lane QP and quantizer
---------------------

* ``bqp = min(base_qp, 51)``, and lane ``i`` works at
  ``qp_i = clip(bqp + i - floor((LANES - 1) / 2), 0, 51)``.
* ``scale = [26214, 23302, 20560, 18396, 16384, 14564][qp_i mod 6]``.
* ``qbits = 21 + floor(qp_i / 6) - log2(N)``, which lies between 16 and 27.
* ``level = (abs(c) * scale + (deadzone << (qbits - 9))) >> qbits``, with ``abs(-32768) = 32768``
  and the 9-bit ``deadzone`` from the configuration.

The largest level comes from QP 0 in a 32x32 block:
(32768 x 26214 + 511 x 2^7) >> 16 = 13,107, so a level fits in 14 bits.

Level statistics
----------------

Each lane counts the following over every block of the row, processing levels in reverse scan.

.. list-table::
   :header-rows: 1
   :widths: 6 10 84

   * - k
     - Count
     - Rule
   * - 0
     - ``nz``
     - Levels above 0.
   * - 1
     - ``gt1``
     - Levels above 1.
   * - 2
     - ``gt2``
     - Levels above 2.
   * - 3
     - ``rem``
     - Remainder bits. The Rice parameter ``kr`` is 0 at the start of every group. For each level
       L in reverse order with L >= 3, ``q = (L - 3) >> kr`` and the length is ``q + 1 + kr`` if
       q < 4, else ``3 + 2 * bitlen(q - 3) + kr`` (``bitlen(1) = 1``). After each level, ``kr``
       becomes ``min(kr + 1, 4)`` if ``L > 3 << kr``.
   * - 4
     - ``sig``
     - The last position is the first nonzero level met in reverse order. Its scan index inside
       its group is added, and 16 is added for every later group (in reverse order) that holds a
       nonzero level.
   * - 5
     - ``csbf``
     - ``max(g_last - 1, 0)``, where ``g_last`` is the index of the group that holds the last
       position.
   * - 6
     - ``last``
     - For a block with a nonzero level, ``f(x_last) + f(y_last)`` with the last position's
       coordinates in the block. ``f(v) = g + 1``, plus ``(g >> 1) - 1`` when g > 3, where g is
       0, 1, 2, 3 for v = 0 to 3, then 4 (4-5), 5 (6-7), 6 (8-11), 7 (12-15), 8 (16-23) and
       9 (24-31).
   * - 7
     - ``blk``
     - 1 for every block, coded or not.

A block whose levels are all zero adds only ``blk``.

Row estimate
------------

``E = w_0 n_0 + w_1 n_1 + ... + w_7 n_7``, summed over the row with the eight unsigned 8-bit Q4.4
weights of the configuration. E is kept in 32 unsigned bits. A row holds at most 128 CTUs of
1,536 coefficients, 196,608 coefficients, and at most 12,288 blocks (all 4x4). The bound per row
follows from the counts' own limits.

.. list-table::
   :header-rows: 1

   * - Counts
     - Limit per row
     - Reason
   * - ``nz``, ``gt1``, ``gt2``
     - 3 x 196,608 = 589,824
     - At most one each per coefficient.
   * - ``rem``
     - 31 x 196,608 = 6,094,848
     - A 14-bit level at ``kr = 0`` gives 3 + 2 x 14 = 31 bits, the longest remainder.
   * - ``sig``
     - 196,608
     - At most 15 + 16(G - 1) per block, below N^2.
   * - ``csbf``, ``blk``
     - 2 x 12,288 = 24,576
     - At most one each per block.
   * - ``last``
     - 26 x 12,288 = 319,488
     - ``f(31) = 13`` per coordinate.
   * - Sum
     - 7,225,344
     -

With every weight at 255 this gives E <= 1,842,462,720, below 2^31, so 32 bits hold E with a bit
to spare. The corrected estimate below is up to four times larger and is carried in 34 bits.

Decision
--------

The controller decides row ``r`` of the current frame when it takes the row's lane sums. ``F``
is the virtual-buffer fullness (32 bits, unsigned), ``B16 = buffer_size << 4``,
``L16 = target_level << 4``, ``T16 = T(r) << 4`` and ``g = gain_shift``. The row target ``T(r)``
is ``row_target`` for every row but the last, and ``(row_target * k) >> 2`` for the last row of a
frame whose height leaves k quarter rows in it (k = 4 for a full row).

#. Ratio. The read bank is the bank of the other parity than the current frame's.
   ``R`` is that bank's word for row ``r`` if ``r < written_rows[read bank]``, else ``0x4000``
   (1.0).
#. Correction of every lane. ``C_i = (E_i * R + 0x2000) >> 14``.
#. Demand. ``D = max(T16 + ((L16 - F) >>> g), 0)``, with a signed difference and an arithmetic
   shift that rounds towards minus infinity.
#. Scores. ``over_i = (F + C_i - T16 > B16)`` and ``err_i = abs(C_i - D)``.
#. Choice. The lane with the smallest pair ``(over_i, err_i)``, compared in that order, is chosen.
   Ties go to the higher lane index, which is the higher QP.
#. Decision word. Estimate ``min(C_sel >> 4, 0xFFFFF)`` in bits, QP ``qp_sel``, offset
   ``qp_sel - bqp``, row ``r``, frame parity and epoch.
#. Fullness. ``F = clamp(F + C_sel - T16, 0, B16)``.
#. Outstanding entry. One edge after the decision is accepted on the link, an entry
   ``{tag, E_sel, C_sel, excluded = 0}`` is added, with the tag ``{epoch, parity, r}``. The RTL
   stores ``E_sel`` and the ratio ``R`` of the row (58 bits an entry) and recomputes ``C_sel``
   exactly for the oldest entry on an idle multiplier, which gives the same results.

Lanes that clip to one QP see the same coefficients at the same QP, so their estimates and scores
are equal. They tie, the highest index wins, and the offset carried is that lane's clipped QP
minus ``bqp``. The issued QP is therefore always between 0 and 51.

The decision of row ``r`` uses ``F``, ``written_rows`` and the history word as they stand in the
cycle in which the controller takes row ``r``'s sums. An update that lands at the end of that
cycle is not included. The interface document gives the cycle at which each update lands.

Count booking
-------------

A count is booked only if its tag equals the tag of the oldest outstanding entry. Any other count,
including one that arrives while the table is empty, is dropped and counted in ``COUNTERS``. A
booked count does the following.

#. ``F = clamp(F + (count << 4) - C_entry, 0, B16)``. If a decision and a count update ``F`` in
   the same cycle, both terms are added and the sum is clamped once.
#. Unless the entry is excluded, the ratio ``Q = 0x4000`` if ``E_entry = 0``. Otherwise
   release 1.1 takes ``Q = min(floor(count * 2^18 / E_entry), 0xFFFF)``, and release 1.2 and
   later take ``Q = max(min(floor(count * 2^18 / E_entry), 0xFFFF), 0x1000)``. ``Q`` is written
   to bits 15:0 of row ``row`` in bank ``parity``, with the other bits 0. If
   ``row = written_rows[parity]``, then ``written_rows[parity]`` becomes ``row + 1``.
#. The entry is removed from the table.

``B16`` in both updates is taken from the active configuration at the time of the update. An
update that lands at the end of a frame's start cycle or of the cycle after it still uses the
previous frame's ``buffer_size``. The ratio is actual over estimated bits in Q2.14, because
``count * 2^14 / (E / 16)`` equals ``count * 2^18 / E``.

In release 1.1 a count far below its estimate stores a ratio near 0. The same row of the next
frame is then corrected to about 0 at every lane, all lanes tie, and the row takes the highest
QP whatever its content, while ``F`` is charged almost nothing for it. The floor, from release
1.2 on, keeps the correction at 0.25 or more, as saturation already keeps it below 4.0.

In the RTL the floor acts on the divider's quotient after its register and ahead of the
history's write data. Where quotient bits 15:12 are all 0, bit 12 is set and bits 11:0 are
cleared. The divider itself is unchanged. Its zero-estimate value 0x4000 and saturated value
0xFFFF have bits set in 15:12 and pass as they are. A write held for one cycle by a read of its
bank stores the floored value too. No cycle at a port changes, and a count that the floor raises
is timed as any divided ratio (maracaibo-rc interface, Row bit count).

.. list-table::
   :header-rows: 1

   * - ``E_entry``
     - ``count``
     - ``Q``, release 1.1
     - ``Q``, release 1.2 and 2.0
   * - 1000
     - 0
     - 0x0000
     - 0x1000
   * - 196,608
     - 3,071
     - 0x0FFE
     - 0x1000
   * - 196,608
     - 3,072
     - 0x1000
     - 0x1000
   * - 196,608
     - 3,073
     - 0x1001
     - 0x1001
   * - 1
     - 0
     - 0x0000
     - 0x1000
   * - 1
     - 1
     - 0xFFFF
     - 0xFFFF
   * - 1000
     - 249
     - 0xFEF9
     - 0xFEF9
   * - 1000
     - 250
     - 0xFFFF
     - 0xFFFF
   * - 0
     - any
     - 0x4000
     - 0x4000
   * - excluded entry
     - any
     - no write
     - no write

Frame start
-----------

The ingest holds a frame's first beat (``frame_first``) until the frame can start, and the frame
starts when that beat is taken. This needs a pending frame command, and the previous frame's last
decision must have been accepted on the link (or no frame has run since reset). At that point the
pending command and the configuration last received from the ring become active, and the parity
toggles. The first frame after a core reset has parity 0.

A history clear happens if the command sets ``hist_reset``, if the width or height differs from
the previous frame, or if this is the first frame after a core reset.

* On a clear, ``written_rows`` of both banks becomes 0 and every outstanding entry becomes
  excluded.
* Otherwise ``written_rows`` of the bank that this frame writes (its own parity) becomes 0, and
  every outstanding entry of that parity becomes excluded.

An excluded entry still updates ``F`` when its count is booked, but never writes the history. A
core reset sets ``F`` to 0, both written-row counts to 0, empties the table, drops any pending
command and arranges for the next frame to get parity 0.

Flow control
============

Inside a row the input runs at one beat a cycle. Beats enter a two-entry holding register beside
the pins, and ``s_coef_tready`` is a register that is high while the second entry will be free
after the edge. It never depends on an input or on the ingest's state in the same cycle. Three
rules stop the ingest from taking beats out of the holding register, and the input stalls once
both entries are full.

* Frame-boundary hold. A frame's first beat is taken into a CTU buffer only after the previous
  frame's last decision has left. Every per-frame value (command fields, ring configuration, history bank and
  lane QPs) changes at that single point, so every unit sees one set per frame.
* Row-end drain. At the last beat of each Cb block of a row's last CTU the drain starts, and
  from the next cycle the ingest takes no beat until at most 136 beats will be unread, the lanes'
  hold registers are free, and the outstanding table, counting the decision in progress, has an
  entry free for this row. A beat is unread from its transfer until its pair leaves the scan
  reader. When all three conditions already hold at that beat, the ingest does not stop.
* Buffers. The ingest also stops when the descriptor queue is full or when the next CTU buffer
  has not yet been read out.

The drain, the frame hold and the buffer checks are levels formed from registers of the regions
that release them, so a release is seen whenever the ingest is clocked, and the ingest is
clocked while a beat is held.

After a core reset, and between frames, a beat without ``frame_first`` is discarded with
``s_coef_tready`` high and counted in ``COUNTERS``. The marked beat is held until its frame can
start. Inside a frame ``frame_first`` is ignored. A frame ends with the ``s_coef_tlast`` of its
last CTU, after rows x width CTUs.

Sizes and margins
=================

Descriptor queue
----------------

At full rate the input and the reader both move two coefficients a cycle, so the reader's backlog
never shrinks by itself. It grows to the read time of the largest block it has waited for, at
most 512 cycles after a 32x32 block. If that backlog is followed by 4x4 blocks, each of which
takes 8 beats, 512 / 8 = 64 finished blocks wait for the reader. With one entry of slack the
queue has 65 entries and never stalls the input in mid-row.

The queue is split between the two regions that change it. The ingest holds the 64-entry array,
its write pointer and two counters of what it has pushed, the work in units of 8 beats and the
number of descriptors that end a CTU. The reader holds the head entry with its valid bit, the
read pointer and the same two counters of what it has moved from the array into the head. The
pointers are 7 bits wide, so the array is empty when they are equal and full when they differ in
bit 6 alone. The queued work is the difference of the two work counters, formed without a
register. A push is seen by the reader in the cycle after it, and the head is loaded from the
array, never straight from the ingest.

Read bursts
-----------

The reader does not read each block as soon as it finishes. It starts a burst when the queue is
not empty and one of the following holds, and then moves every queued block into reading, back
to back, until the head and the array are both empty.

* The array holds at least 384 beats of work (48 units).
* The array holds a descriptor that ends a CTU.
* The row's last CTU is being written, which covers every row-end drain.

A burst is started by a flag in the reader (``reading``), so the head is loaded only while it is
set or being set. Each start costs about 32 cycles of the lanes' clock (opening the region, read
latency, the pipeline tail and the 16-cycle hold-off). Reading every block at once would keep
the lanes open 26% of the time at 4K30 on a CTU of 12 blocks and 88% on an all-4x4 CTU. With the
rules above a CTU costs about two starts whatever its block mix.

The threshold is bounded by the drain. While the reader waits, fewer than T queued beats and
the block that crosses the threshold are unread. That block is at most 16x16 (128 beats),
because a CTU with a 32x32 luma block starts with it, and the previous CTU's end has already
started a burst that either runs on or has emptied the queue. The backlog then stays within the
512 beats of a 32x32 block if T - 1 + 128 <= 512, so T is at most 385, and we use 384, half a
CTU. In the row's last CTU the reader takes every block as it finishes. Otherwise a later Cb
block of that CTU could find up to T unread beats after the first drain and stall the input
again. With these rules the drain bound, the queue size and the latency budget below hold.

Outstanding decisions
---------------------

A 4K frame (3840 x 2160) is 120 CTUs wide and has 68 rows, the last one half high. At full rate
a row takes 120 x 768 = 92,160 cycles plus at most 384 cycles of drain, about 92,500. At 120
frames a second the entropy coder has 1.0625 GHz / (120 x 68) = 130,208 cycles per row. Over a
frame it therefore falls 68 x (1 - 92,544 / 130,208) = 19.7 rows behind, and it catches up in
the idle time before the next frame. About 21 decisions are then outstanding, counting the row
that the coder is still on. The table holds 32 entries, which leaves 11 rows of margin. The
drain lets a row end pass only while an entry is free for that row, so a coder that falls further
behind stalls the input at a row end instead of losing a row.

Decision latency
----------------

The decision must leave at most 170 cycles after the row's last beat is accepted, with
``m_dec_ready`` high. When that beat is accepted at most 136 beats are unread (see Drain bound),
and the reader sends one pair a cycle. If the reader is idle instead, it starts on the final Cr
block (at most 16x16, 128 beats) at most 8 cycles after that block's last write, which again
gives 136. Two of the 8 cycles come from the region gates. The head is loaded from the array in
the cycle after the push, and a closed lanes region needs one more edge to open. The controller
is opened by the lanes' row end in the same cycle, so it adds no cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget, cycles
   * - Unread beats at the row's last beat, read at one pair a cycle (front)
     - 136
   * - Pair register (front)
     - 1
   * - Spine register
     - 1
   * - Lane: input register, quantizer, statistics, estimator, row sum
     - 13
   * - Controller: ratio, correction, scores, choice, output register
     - 12
   * - Total
     - 163
   * - Margin to the specification's 170
     - 7

Release 2.0 adds no cycle to this path. Placed timing met 870 ps at ideal clocks without
retiming (+5.9 ps, r18), so the table and the lanes region's hold-off (15 in a 4-bit counter)
stay as they were. A cycle that retiming adds later must be entered in the table, and the margin
allows at most 7.

The total of 163 is a sum of stage budgets, not a measured path, and no bench row reaches the
136-beat case with an idle reader. That case has a directed run on a probe top of its own
(``tb/maracaibo_rc_latency_tb.sv``, run by ``make gate_probe``). It pauses the source before each
row's last beat, for 0 to 600 cycles, so that the final 16x16 Cr block finds the reader busy, idle
with the lanes region open, or idle with every region closed. The run printed the following on
the RTL of release 2.0, in the same cycles at 941 ps and at 870 ps.

.. list-table::
   :header-rows: 1

   * - Row end
     - Unread beats at the last beat
     - Last pair read, cycles after the last beat
     - Decision latency, cycles
   * - Drain, reader busy (no pause)
     - 137
     - 137
     - 155
   * - Reader idle, whole Cr block waits (pause of 24 cycles or more)
     - 128
     - 136
     - 154

In the idle case the last pair is read 136 cycles after the last beat, which is the 128 beats
and 8 start cycles that the first line of the latency table allows.

The testbench reports the worst latency among rows whose decision saw ``m_dec_ready`` high from
the row's last beat to the handshake.

Drain bound
-----------

At one beat a cycle the number of unread beats holds still while the reader sends a pair every
cycle, and each stall cycle lowers it by one. It grows only while the reader waits, and the reader
waits only when no finished block is left or the queued work is below the burst threshold, so
at most the 512 beats of one 32x32 block are then unread (see Read bursts). The reader needs at
most 8 cycles from a block's last write to its first pair, and 8 more beats arrive in that time.
The count is therefore never above 512 + 8 = 520.

The drain ends when the count as it will stand after the current cycle is at most 137 (138
while ``s_coef_tready`` is low). The ingest resumes in the next cycle, in which
``s_coef_tready`` is still low, so one more pair leaves before the next beat enters and the
count settles at 136. The stall at the pin is thus exactly the excess over 136, and the first
drain of a row's last CTU stalls at most 520 - 136 = 384 cycles. A
CTU with more than one Cb block has luma blocks of at most 16x16 (128 beats), and a CTU with a
32x32 luma block has only one Cb block. In the row's last CTU the reader takes every block as it
finishes, so once the count is at most 136 the reader can only wait for a block of at most
128 beats, which brings the count back to at most 128 + 8 = 136, and every later Cb block of the
CTU passes without a stall. The stall is thus at most 384 cycles a row when the output links are
not backpressured.

The limit is the final block's 128 beats plus its 8 cycles to the first pair, so the drain never
makes a row's last pair later than an idle reader would. The holding register moves the stall at
the pin one cycle later at both ends, because two beats are accepted after the drain starts and
the ingest takes a beat out of the register before ``s_coef_tready`` rises again.

Throughput
----------

The drain and the frame hold are the only losses at full rate. On a 4K row, 384 / 92,160 is
0.4%, so 4K120 runs at 68 x 92,544 / 8,854,167 = 71% occupancy. A frame 16 CTUs wide has
12,288-cycle rows and loses 384 / 12,288 = 3.1%. Even a one-row frame of that width, with the
170-cycle frame hold, gives 2 x 12,288 / (12,288 + 384 + 170) = 1.91 coefficients a cycle, so the
workload run must report at least 1.9.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - Port at the northwest corner of the north edge
     - 941 ps or 870 ps in ``func`` (see Speed grades), 10 ns in ``shift``
     - Everything except the ring node
   * - ``ring_clk``
     - Port on the north edge
     - 10 ns, asynchronous to ``clk``
     - Ring node, ring side of the crossing

There are two modes, ``func`` and ``shift``. Scan shift runs at 100 MHz on both clocks. Setup
uncertainty is 28 ps and hold uncertainty 8 ps on every clock.

The block is signed off with at least 10 ps of setup slack at SS and 10 ps of hold slack at every
corner, in both modes. Hold inside an ASAP7 block has read 4 to 6 ps worse in flat chip timing
than in the block alone, from the chip's clock-pin slew and the parasitics at the block's edge, so
the 10 ps stays with the chip. The same margin on setup leaves room for the hold buffers of a later
metal-only ECO.

Speed grades
------------

From release 2.0 the block is sold in two speed grades. The layout is built once, at 870 ps, and
each grade signs it off as a level of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - ``clk`` in ``func``
     - Limits
   * - ``maracaibo_rc``
     - 1.0625 GHz
     - 941 ps
     - The specification's
   * - ``maracaibo_rc_fast``
     - 1.15 GHz
     - 870 ps
     - The specification's, with the core period, port budgets and SRAM power at 870 ps

The neighbours of the block are closed at the same grade, so each port budget of the core clock
keeps its share of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - At 941 ps
     - At 870 ps
   * - Coefficients (``s_coef_*``), west edge
     - 40%
     - 376 ps
     - 348 ps
   * - Frame command (``s_cmd_*``), west edge
     - 50%
     - 470 ps
     - 435 ps
   * - Entropy-coder links (``s_bits_*``, ``m_dec_*``), east edge
     - 45.1%
     - 424 ps
     - 392 ps
   * - Scan ports in ``func``
     - 40%
     - 376 ps
     - 348 ps

The ring's 5 ns budget and the 10 ns clock of scan shift do not change. Neither do the
uncertainties, OCV, the 10 ps setup and hold goals, the insertion and skew limits of the clock
tree, the 170-cycle decision latency, the throughput or the outline.

One SDC per mode serves both grades. It reads the core period in ps from the environment variable
``CORE_PERIOD`` and derives from it every port budget of the core clock, as a share of the
period, and the one-period bound on the reset inputs and the crossings. At 941 ps the shares give
376.4, 470.5 and 424.4 ps, a fraction of a picosecond tighter than the specification's figures.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and assert asynchronously at the pin. Each passes a
two-flop reset synchronizer in its own domain and then acts synchronously, because the ASAP7 scan
flops have no asynchronous reset. Clock-gate enables include the reset, so gated flops clear
too. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Reset
     - Minimum
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Ingest, descriptor queue, reader, spine, lanes, controller (``F = 0``, empty table, no
       decision pending), written-row counts, pending and active frame command, the core's
       received configuration flag, active configuration (to reset values), status counters.
     - Ring node and shadow registers. SRAM contents, which are not read before they are
       rewritten.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Ring node (shadow registers to reset values, packet framing), status copy (reads 0),
       ring side of the handshake.
     - Everything on ``clk``, including the active and received configuration.

The minimum lengths are enough for the following reasons.

* The synchronizer asserts its output as soon as the pin falls and releases it two edges after
  the pin rises. A 4-cycle pulse therefore gives every register on the root clock at least five
  clock edges in reset.
* A region gate needs two edges to open. Its enable flop takes the reset at the first of those
  five edges, and the gate passes the others, so every flop inside a region sees at least four
  edges in reset. Stage-gate enables include the reset, and one edge clears any register, gated
  or not.
* No pipeline or state machine needs more than that one edge. Data registers behind a cleared
  valid bit need no reset of their own. The holding registers' valid bits and ready registers,
  and the decision's valid register, are on the root clock and clear at the first edge, so no
  port is ready or valid from the second edge in reset on, whatever the enable flops held at
  power-up.
* Neither reset has to span a cycle of the other clock. After ``rst_n`` the core keeps its request
  low for 31 ``clk`` cycles and then waits for the ring's acknowledge to drop before it asks
  again, so a core reset may cut any phase of a transfer. After ``ring_rst_n`` the acknowledge is
  low and the holding register follows the shadow registers, so a request that waits across the
  ring reset is answered with reset values, never with a part of an old set.

After ``rst_n`` alone, beats are discarded until a ``frame_first`` beat arrives, and that beat is
held until a frame command has been accepted. ``s_cmd_ready`` stays low until the core has
received a full configuration copy. Counts for decisions made before the reset find an empty
table or a different epoch and are dropped. The encoder toggles the epoch in its commands after
every core reset, because the parity restarts at 0.

After ``ring_rst_n`` alone, the ring forgets every write. The core keeps running with its active
set, receives the reset values with a later copy, and applies them at the next frame start.

Crossings
---------

Only the configuration (133 bits) and the status (64 bits) cross between the clocks, both over
one four-phase handshake.

#. The core loads its status into ``status_hold`` and raises ``req``.
#. The ring side sees the synchronized ``req``, copies ``status_hold`` and raises ``ack``.
   ``config_hold`` follows the shadow registers only while ``ack`` is low and either the
   synchronized ``req`` is low or the ring side is in reset, so it is frozen from then on.
#. The core sees the synchronized ``ack``, copies ``config_hold`` into its received set, marks
   it valid and drops ``req``. The received set is in the control region, so the copy waits for
   an edge that reaches it, one cycle after the synchronized ``ack`` rises when the region was
   closed.
#. The ring side drops ``ack`` when ``req`` has gone low. The core waits for the synchronized
   ``ack`` to fall and at least 31 cycles (29 ns) after ``req`` fell, then starts again. The ring
   side can still act on the old request for two ``ring_clk`` cycles (20 ns), so a request cut
   short by ``rst`` is never answered after the status has reloaded.

The loop runs all the time. Each holding register is stable for at least two cycles of the
receiving clock before it is sampled, so the multi-bit values need no synchronizer of their own.
The received set becomes active at the next frame start.

First transfer after a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lengths below are counted from the release of the reset pin, at the slowest alignment of the
two clocks: each clock's first edge after an event comes a whole period later. P is the ``clk``
period and R the ``ring_clk`` period (10 ns).

.. list-table:: After ``rst_n``
   :header-rows: 1
   :widths: 52 18 30

   * - Step
     - Edges
     - From the release
   * - The reset synchronizer releases ``rst``
     - 2 ``clk``
     - 2P
   * - The quiet counter reaches 31
     - 31 ``clk``
     - 33P
   * - ``req`` rises
     - 1 ``clk``
     - 34P
   * - ``req`` is synchronized; ``config_hold`` takes its last value
     - 2 ``ring_clk``
     - 34P + 2R
   * - ``ack`` rises: the ring side's acknowledge
     - 1 ``ring_clk``
     - 34P + 3R
   * - ``ack`` is synchronized
     - 2 ``clk``
     - 36P + 3R
   * - The control region opens
     - 1 ``clk``
     - 37P + 3R
   * - The core copies ``config_hold`` into its received set
     - 1 ``clk``
     - 38P + 3R

The transfer therefore takes 38 ``clk`` cycles and 3 ``ring_clk`` cycles. At 941 ps the
acknowledge comes at most 61.99 ns and the copy 65.76 ns after the release (70 ``clk`` cycles, 7
``ring_clk`` cycles). At 870 ps they come at most 59.58 ns and 63.06 ns after it (73 ``clk``
cycles, 7 ``ring_clk`` cycles). A later alignment is shorter by up to one period at each of the
three crossings of a clock boundary.

After ``ring_rst_n``, when the core's request is up at the release, the ring side leaves reset at
the second ``ring_clk`` edge and acknowledges at the third (3R, 30 ns), and the core copies 4
``clk`` cycles later (3R + 4P: 33.76 ns at 941 ps, 33.48 ns at 870 ps). When the request is not up,
the transfer starts with the core's next request. That request comes at most max(32P, 3R + 3P)
after the core's last copy: 31 quiet cycles and the raise, or the acknowledge's fall seen through
its synchronizer. The transfer then takes 3R + 4P from the request as before.

The bench's ``reset_sweep`` run takes its windows from the transfer after ``rst_n``, since each of
its trials starts with a core reset. Each window is set in time, runs to 2 ``ring_clk`` cycles
(20 ns) past the copy at the slowest alignment, and is counted in ``clk`` cycles of the run's
period, so it serves both grades.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Sweep
     - Event and offsets
     - 941 ps
     - 870 ps
   * - Core reset
     - A second ``rst_n`` pulse, every ``clk`` cycle from 0 to ceil((38P + 5R) / P) cycles after
       the first one's release
     - 0 to 92
     - 0 to 96
   * - Ring write
     - A ``WEIGHT0`` write, which reaches its shadow register 6 ``ring_clk`` cycles after it is
       sent. It is sent L = ceil((38P + 5R + 6P) / R) - 6 ``ring_clk`` cycles after the trial's
       ``ring_clk`` edge, and the core reset starts 0 to ceil((L + 8)R / P) ``clk`` cycles after
       that edge, by 2. The write therefore lands from past the window's end to 2 ``ring_clk``
       cycles before the release.
     - L = 4, 0 to 128
     - L = 3, 0 to 127
   * - Ring reset
     - A ``ring_rst_n`` pulse, 0 to ceil((38P + 5R) / P) ``clk`` cycles after the core reset's
       release, by 2
     - 0 to 92
     - 0 to 96
   * - Both resets
     - Both pulses together, at the same offsets as the ring reset
     - 0 to 92
     - 0 to 96

A step of 2 ``clk`` cycles is 1.88 ns at 941 ps and 1.74 ns at 870 ps, finer than a ``ring_clk``
cycle. The run prints the window and, for each sweep, how many trials ended with the set after the
event and how many with the set before it.

Clock gating
------------

The core clock is gated at two levels. A region gate sits at the first branch of each of three
clock regions, and below it every register group with a load enable is behind a stage gate, one
per lane stage and per unit stage, with about 32 flops on each. Flops without a load enable
(valid bits, state machines) are clocked by their region gate directly. The SRAM clocks are
gated inside ``rc_sram`` by their own ``ce`` and hang on the root clock beside the region gates.
Every gate is an ``rc_clock_gate``.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Region
     - Contents
     - Open while
   * - ingest
     - ``rc_ingest`` except its holding register: stream position, frame size, word assembly
       and the CTU buffer writes, the descriptor array with its write pointer and push
       counters, the buffer claims, the row-end drain, the frame-start request and the discard
       counter.
     - A beat is transferred at the pin in this cycle or is held, a word write is pending, or
       a drain is in force whose end condition holds.
   * - lanes
     - ``rc_scan_reader`` with the queue's read side and the buffer releases, the read-data
       registers of both CTU buffers, ``rc_broadcast`` and every ``rc_lane``.
     - A burst may start (see Read bursts), the reader holds work (``reading``, head, open
       block, reads, read data, group or pair registers), the hold-off runs, or a lane's QP
       differs from the one its base QP gives. The hold-off keeps the region open for 15
       cycles after the reader last held work, so the lanes get 16 more edges for the 14 stages
       from the pair register to the hold register (spine and lane). A deeper lane needs a
       longer hold-off, because the lane stages' valid bits do not open the region.
   * - control
     - ``rc_controller`` except its count holding register, ``rc_ratio_div``, the active frame
       parameters and the frame-start acknowledge in ``rc_frame_cmd``, and the received and
       active configuration in ``rc_config_cdc``.
     - A frame start is requested or being requested, a count is offered at the pin or
       held, lane sums wait or a row ends in the lanes in this cycle, a configuration copy is
       ready, a decision is offered, or any take, row phase, table push, head reload, head
       recompute, count booking, divide, frame switch or history clear is in progress.

Every region is also open while ``rst`` is asserted. The rest of the core is on the root clock:
the reset synchronizers, the three region enable flops, the holding registers of the three
input links, the decision's valid register, the core's request, quiet counter, acknowledge synchronizer and status holding
register in ``rc_config_cdc``, ``rc_history`` with its written-row counts, and the SRAM gates.
``rc_history`` keeps its own stage gates. Its requests are one-cycle pulses from control-region
flops, and the region is clocked on both edges that bound such a pulse.

``rc_region_gate`` holds an ungated enable flop, ``enable_q``, loaded with ``open | rst`` at
every root edge, and one ``rc_clock_gate`` (``u_gate``) driven by it. When ``open`` is true in
the cycle that ends with edge e, the enable flop is set at e and the region's flops are clocked
at edge e + 1. A closed region thus needs two edges to open. The flop's output, ``enabled``, is
high in exactly those cycles whose closing edge reaches the region. The enable flops are leaves
of the root clock like the other ungated flops, so only the wire from each to its gate crosses to
the gate's earlier clock, and the gate's clock-gating setup check is timed in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Instance
     - Enable flop
     - Gated clock
   * - ``u_ingest_region``
     - ``u_ingest_region.enable_q``
     - ``u_ingest_region.u_gate.u_icg``
   * - ``u_lanes_region``
     - ``u_lanes_region.enable_q``
     - ``u_lanes_region.u_gate.u_icg``
   * - ``u_control_region``
     - ``u_control_region.enable_q``
     - ``u_control_region.u_gate.u_icg``

A region is kept right while its clock is off by the following rules.

* Every state bit sits in the region that changes it. Where another region must see a change,
  each side keeps its own pointer, counter or toggle, and the difference is formed without a
  register.
* A region closes only from an idle fixed point, at which one more edge would change none of its
  flops. Its open condition covers every valid bit and every pending change of state, so it is
  clocked on every edge from the one that leaves the fixed point until it is back.
* An event that a region drives into logic outside it (the pop of a holding register, the
  acknowledge of a request, the take of another region's level) is qualified with that region's
  ``enabled``, because the region acts on it only at an edge that reaches it.
* An event into a region is a level that stays until the region acknowledges it with such an
  event. A closed region that sees the level opens two edges later and acts then.
* A transfer at the coefficient or count pin, the ingest's frame-start request and the lanes' row
  end also open their region in the same cycle, so the region acts in the next cycle as an
  ungated one would, and these add no cycles at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Between regions
     - Values
     - Form
   * - Ingest to lanes
     - Descriptor array, write pointer, pushed work and CTU ends, last CTU of the row, the
       word being written (``wr_next``)
     - Registers of the ingest, ``wr_next`` qualified
   * - Lanes to ingest
     - Read pointer, moved work and CTU ends, reader work, buffer releases
     - Registers of the reader
   * - Ingest to control
     - Frame-start request
     - Toggle, acknowledged by a toggle in ``rc_frame_cmd``
   * - Lanes to control
     - Row sums
     - One toggle per lane, taken by a toggle in the controller
   * - Control to ingest
     - ``room``, ``frame_done``
     - Registers of the controller
   * - Control to lanes
     - Base QP, weights, deadzone
     - Registers, which change only at a frame start while the lanes are empty

Each input link has a holding register on the root clock. Its data sits behind its own stage
gate, its valid bits are ungated, and its ready is a register formed from its own valid bits
alone, so a closed region never lets a second transfer overwrite the first.

.. list-table::
   :header-rows: 1
   :widths: 18 10 42 30

   * - Link
     - Entries
     - Ready register
     - Emptied by
   * - Coefficients
     - 2
     - High while the second entry will be free after the edge
     - The ingest taking a beat
   * - Frame command
     - 1
     - High while the entry will be empty after the edge and a configuration copy has been
       received
     - The frame start
   * - Row bit count
     - 1
     - High while the entry will be empty after the edge
     - The controller, when it has finished with the count

The two coefficient entries keep one beat a cycle at full rate. The command entry is the pending
command, which only the frame start consumes, so it needs no wake term of its own. The count
entry stays full until the count is booked or dropped, so ``s_bits_ready`` keeps the timing given
in the maracaibo-rc interface document.

``scan_en`` drives the test enable of every region gate and every stage gate, so shift clocks
every flop. At least 92% of flops must sit behind a gate, and we aim at 96% because idle power
needs it (see Power). Flops clocked by a region gate count as gated. The ungated ones are the
enable flops, the holding registers' valid bits and ready registers, the synchronizers and a few
control flops of the ring node, the crossing and the history.

Scan
----

Flops are swapped for scan flops after synthesis and stitched by placement into four chains.
Chains 0 to 2 are on ``clk`` and chain 3 on ``ring_clk``, so no chain mixes clocks, and no chain
ends on the first stage of a synchronizer. The spare flops are on the chains too, each on a chain
of its own clock (see Spare cells). ``scan_en`` drives the test enable of every ICG and
holds every SRAM ``ce_in`` low, so shift never writes an array.

Special cases
=============

* First frame. The history is cleared, so every row uses a ratio of 1.0. ``F`` starts at 0.
* Size change. A new width or height clears the history, and every outstanding entry becomes
  excluded. Their counts still update ``F`` but never make a cleared word valid again.
* Partial last row. The row target scales with the visible quarter rows. A 2160-line frame has
  270 eight-line units, 68 rows, and a last row with k = 2, so its target is
  ``row_target / 2`` rounded down.
* Clipped QPs. A base QP above 51 is taken as 51. At base QP 50, lanes +1 and +2 both clip to
  QP 51 and form one candidate (with six lanes, +1 to +3). At base QP 0 or 1 the negative lanes clip to QP 0.
* Zero estimate. A row whose chosen estimate is 0 stores a ratio of 1.0, never a saturated one,
  so the same row of the next frame is not scaled up if it is busy. An all-zero row has
  ``E = w_7`` times its block count, so E is 0 only with ``w_7 = 0``.
* Low count. A count of 0 against a nonzero estimate stores a ratio of 0 in release 1.1, and the
  next frame's row is then corrected to 0. Releases 1.2 and 2.0 store 0x1000, so that row is
  corrected to a quarter of its estimate.
* Saturated ratio. A count of four times the estimate or more stores ``0xFFFF``. The divider
  detects this (``4 * count >= E``) before it starts.
* Fullness limits. ``F`` is clamped to 0 and to ``B16`` at every update, with the
  ``buffer_size`` of the active configuration. A smaller ``buffer_size`` takes effect at the
  next update, so ``F`` may exceed ``B16`` until then.
* Late counts. A count may return many rows, or frames, after its decision. While it is
  outstanding, ``C_sel`` stands in for the actual bits in ``F``, and the history word for its row
  is not valid, so the next frame's row uses 1.0.
* Lost count. Counts must come back in order, one per accepted decision. A missing count leaves
  its entry at the head of the table, every later count is dropped, and the input stalls at a
  row end once the table is full, until a core reset.

Memories
========

All six SRAMs are ``fakeram_256x64``, 16.72 x 42.0 um, with their pins on one 42 um edge on
M4. The access time is 218 ps from a typical-only view, so we derate it by 10% at SS. Setup and
hold are 50 ps. Read data appears in the cycle after the read and is captured only then, because
the macro drives X after a cycle without ``ce_in``. The platform's behavioural model ORs a write
into the old word, so our own simulations use a corrected model with the same ports, named in
the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Instance
     - Use
     - Port load
   * - ``u_buffer_a``, ``u_buffer_b`` (2 each)
     - CTU buffers, 256 words of two beats
     - Alternating rows, so neither macro runs at full port use
   * - ``u_history`` (2)
     - One 16-bit ratio per CTU row, banks alternate by frame
     - One read per row, one write per booked count

Timing figures that rest on the SRAM view are estimates, because the view is typical only.

Floorplan
=========

Core size
---------

The die is a 3:2 rectangle, wide east-west, sized for 54% starting utilization of cells plus
macros. The first estimate was about 6,500 um2 of standard cells.

* Macros: 6 x 16.72 x 42.0 = 4,213 um2.
* Core area: (6,500 + 4,213) / 0.54 = 19,840 um2.
* At 3:2: width = sqrt(1.5 x 19,840) = 172.5 um, height = 115.0 um.

The first full pass applied the same rule to the synthesized four-lane netlist, 7,212.5 um2 of
cells and 4,213.4 um2 of macros. That gave (7,212.5 + 4,213.4) / 0.54 = 21,159 um2, which was
rounded to 440 rows of 0.27 um and 3,298 sites of 0.054 um. A margin of 40 sites (2.16 um) on
every side gives the die.

The outline is now frozen at these figures, and the floorplan takes them as given. A new netlist
changes the utilization and never the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Die
     - 182.412 x 123.12 um, 22,458.6 um2
     - At most 22,460 um2
   * - Core
     - 178.092 x 118.8 um, lower left corner at (2.16, 2.16) um
     -
   * - Placed utilization of the core, cells plus macros
     - 57% in the first full pass
     - At most 70%

Placement
---------

* West. Buffer A's SRAMs sit on the north edge and buffer B's on the south edge, each 42 um high.
  A0 and B0 are flush with the west edge with pins east. A1 and B1 face them with pins west. Each
  pair's channel is 20 um wide, which leaves 16 um of rows after the 2 um halo on each side,
  above the 14 um that a tap row needs. A pair spans 16.72 + 20 + 16.72 = 53.4 um.
* Middle band. Between the pairs, 118.8 - 2 x 42 = 34.8 um high, sit the west pin registers,
  ``rc_ingest`` and ``rc_scan_reader``.
* Spine. The ``rc_broadcast`` register sits at the east end of the middle band. Its outputs run
  north-south along a 2.16 um column, kept free of lane cells between the halo of A1 and B1 and
  the lanes, to the west end of every lane.
* Lanes. Each lane is placed in a horizontal stripe of its own across the middle of the die (see
  Lane stripes below). The lane's input registers are at the west end of the stripe, the
  quantizers fill its west and middle, the statistics are at its east end, and the estimator lies
  along the edge of the stripe nearer the middle of the die.
* East. ``rc_controller`` fills the space between the lane stripes and the history SRAMs and
  reaches into the east middle band. The history SRAMs are flush with the northeast and southeast
  corners with pins facing west, and the east pins are in the middle band.
* North and south. The ring node sits near the ring pins on the north edge. The scan ports are on
  the south edge.

Every macro is flush with the edges it touches, so no row segment narrower than 14 um remains
beside a macro.

Lane stripes
------------

The lanes' clock subtree, below one region gate, is only compact if each lane's registers stay
together. Each lane is therefore fenced in an exclusive placement region during global and
detailed placement. The stripes are stacked north to south in lane order over the full core
height, and every stripe spans the same columns.

* Height: (118.8 - 3 x 1.08) / 4 = 28.89 um, or 107 rows, with a 1.08 um channel (four rows)
  between stripes.
* Width: the largest lane at global placement holds 822.3 um2 of cells, and at 55% utilization
  that gives 822.3 / 0.55 / 28.89 = 51.8 um.
* West edge: 55.6 um (east edge of A1 and B1) + 2 um halo + 2.16 um spine column = 59.8 um, so the
  stripes end at 111.6 um. The controller has about 50 um from there to the history SRAMs' halo.

The sizes are found by query, so a different ``LANES`` or lane size gives new stripes with the
same rule. At 55% the global placer counts the stripes as 61.5% full, because it adds an
allowance for pin density, and its target density is 62%. The stripes cannot be made much smaller
without raising the target density.

A cell that connects only to one lane, such as the tie cell of eight scan inputs, joins that lane.
A buffer that timing repair puts inside a stripe joins the lane of that stripe. The fences are
removed once the cells are legal, because the clock, hold and scan buffers that later stages add
belong to no lane and the legalizer would push them out of the stripes. Later legalization only
moves cells that overlap new ones, so the stripes are expected to remain.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Room
   * - West, middle band
     - Coefficients, frame command
     - 43 + 50 = 93
     - 24.8 um, 5 um clear of each SRAM, one pin every 0.27 um on M4
   * - East, middle band
     - Bit counts, decisions
     - 34 + 42 = 76
     - 24.8 um, one pin every 0.33 um
   * - North
     - ``clk``, ``rst_n``, ring
     - 2 + 20 = 22
     - ``clk`` within 5 um of the northwest corner
   * - South
     - Scan
     - 9
     -

Spare cells
-----------

A fix after the base layers are made must use cells that are already placed. Spare groups are
therefore placed with the logic, each with eight gates, a scan flop and a tie cell, all RVT for
low leakage.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Likely use
   * - ``INVx2``
     - 2
     - Polarity of a changed condition, or an inverter pair on a hold path
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - A missed term in a condition of the controller or the ingest
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - A two-way select or an extra enable in front of a register
   * - ``XOR2x1``
     - 1
     - A count or compare bit
   * - ``BUFx4``
     - 1
     - A heavy or long net, or a hold delay
   * - ``SDFHx1``
     - 1
     - A new register, or a register stage added to a changed path
   * - ``TIELOx1``
     - 1
     - Holds every gate input and the flop's D low

The likely changes in this design are conditions in the controller's and ingest's state, selects
and enables in the lanes, and count fixes, with a timing repair after each. From release 2.0 a
register change can also be made in metal, with a spare flop. Clock gates are left out, so a
change that needs a new gate still needs a new base.

Each spare flop (``SDFHx1_ASAP7_75t_R``) is a working scan flop from the start, so full scan
still holds once an ECO uses it.

* D and SI are tied to the group's tie net at placement, as every flop's scan input is until the
  chains are stitched.
* SE joins the scan enable net of the nearest scan flop, which traces back to ``scan_en``. A net of
  its own from the port to every group could not be buffered once the flops are dont_touch.
* CLK joins the clock that most of the 16 registers nearest to the group use, which is a region's
  gated clock, or ``ring_clk`` beside the ring node. Registers on the root clock are passed over,
  because a spare there would serve only the few ungated flops.
* The scan stage (``flow/scan_stitch.tcl``) stitches the flop into a chain of its own clock,
  where it adds the least wire.
* The flop is made dont_touch only after the global-route repair. The tree builder stops on a
  dont_touch sink, and hold repair skips the pins of a dont_touch cell, such as the flop's scan
  input.

The gates and tie cells are dont_touch from placement on, so repair never sizes or removes them,
and they are on no scan chain and no clock net.

After placement repair, the core is divided into 20 um bins. Groups are shared out by each bin's
share of the cells in the final database of an earlier run, because the hold and clock buffers
that come after this stage crowd some bins, those by the west pins most. The table
(``flow/spare_density.txt``) is written by ``scripts/spare_density.tcl`` from the final database
of r17, and ``make spare_density DENSITY_RUN=NAME`` writes it again from another run. Every bin
that holds logic gets at least one group, and a bin's groups sit at the medians of equal slices of
the cells placed in it, so the dense lanes and controller get the most. With 80 shares
(``SPARE_GROUPS``), and the sparse bins rounded up to one group, r21 has 89 groups of ten
cells, 890 cells beside 52,933 others at placement (1.7%). A spare inside a lane's stripe joins
that lane.

Our floorplan check requires the following of the spares.

* They make up 1% to 2% of the other cells.
* Every group has its full mix, with every gate input on its own tie cell and every gate output
  open.
* Every 10 um tile with 20 cells or more has a group within 20 um, and no bin has more than twice
  the block's average number of cells for each group.
* Every flop has D on its tie net, SE from ``scan_en``, and CLK on a gated clock of ``clk`` or on
  ``ring_clk``, shared by at least a quarter of its 16 nearest registers. It is dont_touch once
  the database holds global-route guides or wires and not before, because the flow sets the mark
  at the end of global routing, after its repair. Once the chains are stitched it sits on a chain
  of its own clock.
* Fill and decap cells are left out of the utilization, so that the check holds a final
  database to the same ceiling as a placed one.

The own checks of ``make signoff`` run the floorplan check on the tree's database and on the final
one. Three bad inputs must fail it on the spares alone: the west quarter's groups removed
(``make check_floorplan_bad``), one spare flop's clock cut (``make check_floorplan_flop_bad``) and,
on the final database, one spare flop's dont_touch mark cleared (``make check_floorplan_touch_bad``).

The spare check (``make check_spares``) holds the final database, or an ECO's, to the same rules
for the flops, free or used. Its bad inputs are a spare flop's scan enable tied low
(``make check_spares_bad``) and a scratch copy of the final database in which one spare gate is
used with an input left open (``make check_spares_floating_bad``, made by
``tests/cases/spares_used_floating.tcl``). The released database is only read.

Clock tree
==========

The clock pin is within 5 um of the northwest corner, where the encoder's spine taps it. The root
buffer is at the north end of buffer A's channel. The tool builds the tree from the pin through
the gates, with clock wires estimated on M5 and BUFx12 buffers. The root drives the three region
gates and one branch buffer, which stands in for a region gate. Behind the branch are the six
SRAM gates, the stage gates outside the regions and the ungated flops, the region enable flops
among them, each group of ungated flops behind a buffer that stands in for a stage gate. Each
region gate drives its region's stage gates and the flops that its region clocks directly, and is
placed at the centre of its loads, pulled a quarter of the way toward the clock pin. Stage gates
are cloned by bisection of their flops until the slowest flop sees at most 70 ps of slew at SS
with estimated wires, and are placed beside their flops. Clock
buffers and ICGs are LVT. SLVT is barred from the tree (see Power targets and Vt).

The latest sinks are lane flops at the far end of the lanes region and the read registers of
buffer B, at about 327 ps each. Every path to a stage-gated flop passes two ICGs, and the tree
balances the branch and the three regions by their mean arrivals, so the regions that are early on
the mean get delay buffers behind their region gate. The lanes region gets two of them even though
its farthest flops are the block's latest, because most of its flops sit close to its head. The
budget is therefore set for the path to the latest sink, with late arrivals at SS (5% OCV
included), from the region-gate tree of r14.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12

   * - Segment
     - Basis
     - ps
   * - Pin to root buffer
     - About 25 um on M5 and the root BUFx24, in buffer A's channel (41 in r14)
     - 45
   * - Trunk
     - Root to a region gate, one BUFx8 stage (46)
     - 48
   * - Region gate
     - ICGx4 driving the head of its region's tree (31)
     - 32
   * - Region subtree
     - Up to two balancing buffers, then three buffer levels and the wire to a stage gate (156 on
       the latest lane flop, 45 of it balancing)
     - 160
   * - Stage gate
     - ICG with up to 32 flops, about 17 fF, on the latest sink (50)
     - 55
   * - Leaf
     - ICG output to the flop clock pins (3 on the latest sink, up to 9 elsewhere)
     - 10
   * - Total
     - The specification's insertion limit
     - 350

The first plan gave root to the farthest stage gate 165 ps (trunk 85, region gate 40, region
subtree 40) and kept 45 ps of OCV and reserve apart. The built tree spends 232 ps there, because
the regions are balanced by delay and the lanes region is three buffer levels deep, and the
segments above take OCV in their late figures. Stage gates with more load reach 69 ps at SS (buffer
B's read gate with 32 flops), but only on branches whose trunk is shorter by as much, so no sink
takes both. The total of 327 ps leaves 23 ps below the limit. The SRAM gates and the ungated flops
have no region gate in their path.

Skew must stay within 80 ps at every flop and SRAM clock pin, the enable flops included. The ICG
load bound matters most here, since an ICG at 11.5 fF and one at 46 fF differ by 45 ps before any
wire mismatch. Our own script measures insertion and skew after clock tree synthesis and on the
routed database, at SS and FF.

A region gate is clocked about 200 ps ahead of the leaves, while its enable flop is a leaf. The
enable path from the flop to the gate therefore has about 941 - 200 - 28 ps less the gate's
setup, roughly 680 ps at SS, for a wire and no logic. The open logic in front of the enable flop
gets a full cycle from the leaf flops that feed it.

Power
=====

Grid and IR drop
----------------

There is one VDD and one VSS. Signals route on M1 to M7. Power straps on M8 and M9 connect to the
M1 and M2 rails through via ladders, and a macro grid covers each SRAM's M4 pins. Static IR drop
must stay within 3% per rail, 18.9 mV at 0.63 V, with every SRAM drawing its power at once. An
SRAM draws 2.5 mW at 941 ps (15 mW for the six) and, scaled by the clock, 2.71 mW at 870 ps
(16.3 mW for the six).

Power targets and Vt
--------------------

All power figures are taken at SS, 0.63 V, 100 C, where an SLVT cell leaks about six times as much
as an LVT one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Idle power (configured, no beats)
     - At most 15% of full load (two coefficients every cycle)
   * - 4K30 input rate on frames a few CTUs wide
     - At most 35% of full load
   * - Flops behind clock gates
     - At least 92%, aim 96%
   * - SLVT cells
     - At most 32% of cells, LVT unrestricted

Logic is mapped to LVT and RVT, with SLVT only where a path needs it, and leakage is recovered from
slack after timing closes. At the SLVT limit, 50,000 cells would leak about 1.3 mW at SS 100 C,
more than the whole idle budget below, so the 32% is the customer's cap and not a budget. The
first full pass leaked 0.48 mW with no SLVT cell, and the idle budget leaves about 0.7 mW for
leakage, which allows SLVT on no more than about a tenth of the cells. At TT the same design
would appear to pass, since leakage at SS is about seven times that at TT.

The two speed grades share one layout and so one leakage, while full load is lower at 941 ps.
Idle power is therefore the larger share of full load at 941 ps, so SLVT is budgeted against
that grade. The own SLVT check holds the 32% limit, but idle power at 941 ps, at most 15% of full
load, is the real bound. The idle and 4K30 ratios are checked at both grades. The 4K30 run is
defined in cycles at 1.0625 GHz, so at 1.15 GHz it offers 8% more coefficients a second than
4K30, which is pessimistic.

The SLVT budget comes from the leakage of the trial at 870 ps (r18). On its stitched database,
806 cells taken to SLVT raised the standard-cell leakage at SS from 0.3573 to 0.3987 mW, 51 uW
for each thousand SLVT cells.

* Release 1.2 idled at 0.448 mW, 8.0% of its 5.598 mW full load at 941 ps (r17).
* The 15% limit is 0.840 mW, which leaves 0.392 mW of room.
* By leakage alone that room holds about 7,600 SLVT cells.
* We set the budget at 4,000 cells (``SLVT_BUDGET``), about 7% of the cells. They add about
  0.21 mW, which would bring idle to about 11.7% at 941 ps and keeps about half of the room in
  reserve.

SLVT is barred from synthesis and from every repair, because ``DONT_USE_CELLS`` holds every
``*_SL`` cell. The speed swap (``flow/speed_swap.tcl``) gives the SLVT twin to the combinational
cells on the paths under a target slack at SS, worst paths first, until the paths meet the target
or the budget is spent. Flops, clock cells, synchronizer stages and dont_touch cells keep their
Vt. The swap runs after the placement repair (target 60 ps), after the clock tree's repair
(30 ps) and on the extracted routed database (``ECO_VT_SETUP_MARGIN``, 20 ps). Each target is the
10 ps setup goal plus what the later stages took from the worst paths in the trial. The leakage
recovery then takes SLVT cells back to LVT, and LVT cells to RVT, wherever slack allows. In the
trial the worst paths were in the controller's ratio multiplier, the reader's pointer to its work
register and the frame command's history clear (r18).

The idle check at 941 ps was run before the budget was committed, on the clock-tree database of
r19 at 870 ps with 613 SLVT cells, before the leakage recovery and with parasitics estimated
from placement. It read 12.0% of full load against the limit of 15%.
The final database of release 2.0 holds 412 SLVT cells (0.74%), and its idle power is 9.2% of
full load at 941 ps and 8.8% at 870 ps (r21).

Budgets from the first full pass
--------------------------------

Run B of the first full pass drew 6.847 mW at full load, so idle may take 15% of it, 1.03 mW, and
the 4K30 run 35%, 2.40 mW. With stage gates alone it measured the following (standard cells,
SS, 100 C).

.. list-table::
   :header-rows: 1

   * - Run
     - Power, mW
     - Share of full load
     - Limit
   * - Full load
     - 6.847
     -
     -
   * - Idle
     - 2.089
     - 30.5%
     - 15%
   * - 4K30
     - 2.900
     - 42.4%
     - 35%

Of the idle figure, the clock tree above the stage gates took 1.386 mW (80 buffers 1.03 mW and
636 gate clock pins 0.36 mW) and leakage 0.48 mW. The stage gates stop the registers but not the
tree above them, so no change of enables alone can reach 15%. At 4K30 a row is always in flight,
so a single gate at the root that closes only between rows would stay open and leave 4K30 as it
was. The region gates stop the tree above the stage gates of each region.

Idle then runs only the trunk above the region gates and the flops on the root clock. We expect
about 0.48 mW of leakage, 0.15 mW of trunk and 0.10 mW of root flops, about 0.75 mW or 11% of
full load.

At 4K30 (0.176 beats a cycle) a CTU arrives every 768 / 0.176 = 4,364 cycles. The lanes region
runs for its 768 reads and about two burst starts of 32 cycles, (768 + 2 x 32) / 4,364 = 19% of
the time. In the row's last CTU the reader takes every block at once, so that CTU pays one start
a block: 26% for 12 blocks, 53% for 48 blocks of 8x8 and 88% for 96 blocks of 4x4. A row four
CTUs wide then averages 21%, 27.5% and 36%. With
about 0.2 mW for the ingest and control regions, 4K30 comes to about
0.75 + 0.20 x (6.85 - 0.75) + 0.2 = 2.2 mW, or 32% of full load. This charges all of the
full-load dynamic power to the time the lanes are open, which is pessimistic. From run B's own
split, 4K30 less idle is 0.81 mW of data activity, and the region trees take about 1.24 mW times
their open share, so even an all-4x4 row four CTUs wide comes to at most about 2.1 mW (30%). The
margin to 35% is thin either way, so the 4K30 power run includes 8x8 and 4x4 blocks, and leakage
recovery on slack and fewer hold buffers both count.

In RTL simulation of the bench runs, the region gates were enabled for the following shares of
the cycles in each run's power window. These are activity figures, not power.

.. list-table::
   :header-rows: 1

   * - Run
     - Ingest
     - Lanes
     - Control
   * - ``idle``
     - 0%
     - 0%
     - 3.1%
   * - ``rate4k30``
     - 41%
     - 22%
     - 3.2%
   * - ``workload``
     - 99%
     - 96%
     - 3.3%

The control region opens about every 100 ns for the configuration copy, which accounts for
its share in ``idle``.

Verification
============

The Python reference model must be bit-exact with the RTL at the decision output and at every
lane's row sum. It writes the test inputs to ``tests/cases/``. The self-checking top-level
testbench is written from this specification, independently of the RTL, and runs the cases below. It
returns counts as the model does. The count of decision n is offered after decision n + L has
been accepted, with the lag L fixed per case.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - A beat every cycle on frames 16 CTUs wide, realistic block mix, ``m_dec_ready`` high.
       Reports coefficients a cycle and gives the activity for power.
   * - ``idle``
     - Configured and waiting, no beats. Activity for idle power.
   * - ``rate4k30``
     - 4K30 input rate (0.176 beats a cycle, spread evenly) on two frames 4 CTUs wide and two
       rows high, with 364 4x4, 57 8x8, 27 16x16 and 8 32x32 blocks. Gives the activity for
       4K30 power.
   * - ``backpressure``
     - Random gaps on every link, ``m_dec_ready`` low for several row times, late commands.
   * - ``frames``
     - Gapless frames that change base QP (0, 1, 49, 50, 51), width, height and weights, the next
       command offered in the last row, a ring write near the frame start, size changes with late
       counts, coefficients placed on each lane's level thresholds and one below them, and a row
       at base QP 60 whose target only lane 0, clipped to QP 50, meets.
   * - ``history``
     - First frame, 34 to 68 and 68 to 34 rows, one-row frames with late counts, a zero row
       followed by a busy one, counts 20 rows late, ratios of 3.0 and above at lag 1 from rows of
       zeros under a changing block weight, and a history write in the same cycle as the next
       frame's read of that bank.
   * - ``drain``
     - A 32x32 CTU followed by last CTUs of 4x4, 8x8 and 16x16 blocks, and alternating 32x32 and
       all-4x4 CTUs, at full load.
   * - ``core_reset``
     - ``rst_n`` alone mid-CTU with ``s_coef_tvalid`` held, two decisions outstanding, counts
       after the reset and in its first cycle, old-frame beats still offered.
   * - ``ring``
     - Ring writes and reads, ``ring_rst_n`` alone mid-traffic, status readback.
   * - ``reset_sweep``
     - Both resets at their minimum lengths, alone and together, from a random state and across
       every core cycle of the first configuration transfer after a core reset, with windows in
       time (see First transfer after a reset).
   * - ``counts``
     - Unmatched and stale counts, counts in the same cycle as a decision, a count in the first
       cycle after reset, and both ``COUNTERS`` fields held at 255.
   * - ``gates``
     - Items aimed at the cycle in which a region gate closes, one cycle later in each trial:
       beats in groups of four with a gap of 0 to 23 cycles after the first, the last beat of
       each CTU held back 40 to 59 cycles, counts 0 to 6 cycles after their decisions (alone,
       after a stray count, or followed by the next frame's command), and commands 0 to 9 cycles
       after ``s_cmd_ready`` rises. Stray counts every 7 to 9 cycles while configuration copies
       cross. ``rst_n`` at four points with different gates closed and ``ring_rst_n`` with the
       core idle, each followed by a beat, a command and a count from the first cycle after it.
       Drains and a room stall that end during a pause of the source, and a frame whose first
       beat comes after the frame may start.

Release 1.2 added the ratio floor's cases to the bench, with the same twelve runs. Release 2.1
changes only the reset sweep's windows (with the watchdog of that run) and the folder that the
bench reads its cases from. ``history`` has four cases for the floor, and each checked
row names the later decision that reads its stored ratio. The case generator fails a check
unless that decision changes when the stored word is wrong in the way that the check names
(unfloored, bit 0 inverted, written although excluded, or written after the clear), so that a
case cannot go blind.

* Counts of 0 against estimates of 1 and of 758,625, ratios of 0x0FFF, 0x1000 and 0x1001, a
  zero estimate, and saturated counts at E = 1 and at E = 543,405.
* Counts of 0 and 1 at each of 15 frame boundaries of the held-write sweep, so that held writes
  store floored words.
* Excluded entries with a count of 0, read three frames later, which must still hold no word.
* Counts of 0 whose divide meets the next frame start, which clears the bank.

``ring`` reads ``ID`` as 0x52430002 and reads every other register after writes of 01 and 10 to
bits 1:0 of every writable one, and the unmapped addresses one bit away from ``ID``. The same
bench run on the final netlist of release 1.1 fails in ``history`` and ``ring`` alone.

The bench reads its cases from ``tests/cases/``.

The bench sees only the ports, so it also runs on the netlists. A second top,
``maracaibo_rc_gates_tb``, holds the bench and probes the three region enable flops, the
synchronized acknowledge of the configuration crossing and the lanes' row sums.
``tb/gate_probe.sh`` runs it on the RTL for ``gates`` and ``rate4k30``. It stays out of the
sign-off configuration, because mutants are simulated on a flattened netlist where these names
do not exist. The probe top fails a run in the following cases.

* A lane's row sum differs from the model's.
* A region gate is closed although ``rst_n`` was asserted before the previous edge.
* The ingest gate opens with no beat at the pin outside a drain.
* In ``gates``, some kind of aimed item never met its gate. An item meets the gate when it is
  taken at the edge at which the gate closes, or at the edge that ends the first closed cycle.
  For the lanes, the held beat of one trial must keep the gate open and the beat of the trial
  one cycle later must find it closed.
* In ``gates``, no core reset found one of the gates closed, the ring reset did not find the
  control gate closed, or a drain, a room stall or a frame hold was never released with the
  ingest gate closed.

The probe top also prints the share of cycles in which each gate was open while beats were
offered. In ``rate4k30`` the lanes gate was open 22.5% of that time, against about 21% in the
power estimate, and the ingest gate 41.7%.

Every run prints the worst decision latency. Our own scripts cover what the ``signoff`` command
does not measure: clock insertion and skew, the gated-flop and SLVT shares, idle and 4K30 power
against full load, scan shift through every chain, a four-state reset simulation, the floorplan
rules and the spare cells. The clock report and the power ratios run at both core periods.
