======================
maracaibo-rc interface
======================

This document gives what is seen at the ports and registers of ``maracaibo_rc``. The algorithm
behind the decisions, the sizes and the reset lengths are in the maracaibo-rc specification.

It covers release 1.1 (metal revision 1) and release 1.2 (metal ECO 1, metal revision 2). The two
differ only in the history ratio that a booked count writes, which later decisions see, and in
the ``ID`` value. Ports, fields and cycle timing are the same.

Ports
=====

Every input is captured in a register beside its pin, and every output comes straight from a
register. The coefficient, command and count inputs are captured in holding registers on the
root clock, whose ready outputs are registers formed from their own valid bits. No path runs
combinationally from an input port to an output port. Budgets apply in
``func`` and count from the mean clock arrival at the port registers, with minimum delays of 0.
The ports are declared in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 10 45

   * - Port
     - Dir
     - Width
     - Clock, edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - north
     -
     - Core clock, 941 ps. The pin is within 5 um of the northwest corner.
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - Core reset, active low, asserted asynchronously.
   * - ``s_coef_tvalid``
     - in
     - 1
     - ``clk``, west
     - 376 ps
     - Coefficient beat valid.
   * - ``s_coef_tready``
     - out
     - 1
     - ``clk``, west
     - 376 ps
     - Beat accepted at the next edge if ``s_coef_tvalid`` is high.
   * - ``s_coef_tdata``
     - in
     - 32
     - ``clk``, west
     - 376 ps
     - ``[15:0]`` coefficient at even x, ``[31:16]`` coefficient at x + 1, both signed.
   * - ``s_coef_tuser``
     - in
     - 8
     - ``clk``, west
     - 376 ps
     - Block and frame markers (see TUSER).
   * - ``s_coef_tlast``
     - in
     - 1
     - ``clk``, west
     - 376 ps
     - Last beat of a CTU.
   * - ``s_cmd_valid``
     - in
     - 1
     - ``clk``, west
     - 470 ps
     - Frame command valid.
   * - ``s_cmd_ready``
     - out
     - 1
     - ``clk``, west
     - 470 ps
     - Frame command ready.
   * - ``s_cmd_data``
     - in
     - 48
     - ``clk``, west
     - 470 ps
     - Frame command (see Frame command).
   * - ``s_bits_valid``
     - in
     - 1
     - ``clk``, east
     - 424 ps
     - Row bit count valid.
   * - ``s_bits_ready``
     - out
     - 1
     - ``clk``, east
     - 424 ps
     - Row bit count ready.
   * - ``s_bits_data``
     - in
     - 32
     - ``clk``, east
     - 424 ps
     - Row bit count with its tag (see Row bit count).
   * - ``m_dec_valid``
     - out
     - 1
     - ``clk``, east
     - 424 ps
     - Decision valid.
   * - ``m_dec_ready``
     - in
     - 1
     - ``clk``, east
     - 424 ps
     - Decision ready.
   * - ``m_dec_data``
     - out
     - 40
     - ``clk``, east
     - 424 ps
     - Decision (see Decision).
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - Ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - Ring reset, active low, asserted asynchronously.
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``, north
     - 5 ns
     - Ring byte valid from the previous node.
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``, north
     - 5 ns
     - Ring byte from the previous node.
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``, north
     - 5 ns
     - Ring byte valid to the next node.
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``, north
     - 5 ns
     - Ring byte to the next node.
   * - ``scan_en``
     - in
     - 1
     - south
     - 4 ns in ``shift``
     - Scan shift enable. Opens every clock gate and holds every SRAM ``ce_in`` low.
   * - ``scan_in``
     - in
     - 4
     - south
     - 4 ns in ``shift``
     - Chain inputs. Chains 0 to 2 shift on ``clk``, chain 3 on ``ring_clk``.
   * - ``scan_out``
     - out
     - 4
     - south
     - 4 ns in ``shift``
     - Chain outputs. Tied to 0 in the RTL and driven by the stitched chains in the netlist.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. The scan
budget is 40% of the 10 ns shift period.

Coefficient stream
==================

TUSER
-----

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``block_first``
     - First beat of a transform block.
   * - 2:1
     - ``size``
     - log2(N) - 2, so 0 is 4x4, 1 is 8x8, 2 is 16x16 and 3 is 32x32. Valid on every beat of the
       block.
   * - 4:3
     - ``comp``
     - 0 is Y, 1 is Cb, 2 is Cr. Code 3 is taken as Y. Valid on every beat.
   * - 5
     - ``frame_first``
     - First beat of a frame. Always set together with ``block_first``.
   * - 7:6
     -
     - Reserved. Driven 0 and ignored.

Beats and blocks
----------------

Beat j of an N x N block carries row ``y = 2j / N`` (integer division) and columns
``x = 2j mod N`` in ``[15:0]`` and ``x + 1`` in ``[31:16]``. A block has N^2 / 2 beats, and its
beats are consecutive in the stream. Blocks come in HEVC coding order for 4:2:0, with every luma
TU followed by its Cb and Cr blocks, or four 4x4 luma blocks followed by one 4x4 Cb and one 4x4
Cr block. A CTU therefore holds at most 768 beats, and its last block is a Cr block of at most
16x16 that directly follows a Cb block. ``s_coef_tlast`` marks the last beat of each CTU. A frame
holds rows x width CTUs in raster order. In a last row of less than 32 lines only the visible
lines are coded, so its CTUs carry fewer beats.

Handshake
---------

A beat is transferred at a rising edge of ``clk`` at which both ``s_coef_tvalid`` and
``s_coef_tready`` are high. The source holds a beat until it is transferred and never withdraws
it. Beats enter a two-entry holding register beside the pins, from which the ingest takes one
beat a cycle. ``s_coef_tready`` is a register that is high while the second entry will be free
after the edge, so it depends on no input and on no state of the ingest within the cycle. When
the ingest stops taking beats, at most two more beats are accepted, and ``s_coef_tready`` rises
again in the cycle after the ingest takes a beat again.

``s_coef_tready`` is low in the following cases.

* During core reset, and in the first cycle after it.
* While a beat with ``frame_first`` waits for its frame to start. The marked beat and at most one
  more beat are accepted, then ``s_coef_tready`` falls. The marked beat cannot be refused at the
  port, because ``s_coef_tready`` is a register and must be high to discard the beats before it,
  so it is held inside the block.
* During a row-end drain. It can start at the last beat of any Cb block of a row's last CTU,
  and the ingest takes no beat from the next cycle until at most 136 transferred beats will be
  unread by the scan reader, the lanes' hold registers are free and the outstanding table has
  room. When these already hold at that beat, the ingest does not stop. Two beats are accepted
  after the Cb block's last beat, then ``s_coef_tready`` falls. Without backpressure on the
  output links the input stalls at most once and for at most 384 cycles a row.
* While the 65-entry descriptor queue is full at the last beat of a block, or while the next CTU
  buffer is still being read.

A beat that arrives outside a frame without ``frame_first`` is accepted and discarded, and
``COUNTERS.discarded_beats`` counts it. This applies after a core reset and between frames.
Inside a frame, ``frame_first`` is ignored and the beat is taken as data. A frame ends with the
``s_coef_tlast`` of its last CTU.

A frame starts in the cycle after the last of three transfers: its first beat, its command and
the previous frame's last decision (where a frame has run since the core reset). In that cycle
the held first beat is taken from the holding register.

Frame command
=============

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 22:0
     - ``row_target``
     - Target bits of a full CTU row.
   * - 32:23
     - ``height8_m1``
     - Frame height in 8-line units, minus 1 (8 to 8192 lines).
   * - 39:33
     - ``width_m1``
     - Frame width in CTUs, minus 1 (1 to 128 CTUs).
   * - 45:40
     - ``base_qp``
     - Frame QP. Values above 51 are taken as 51.
   * - 46
     - ``hist_reset``
     - Clear the history at this frame's start.
   * - 47
     - ``epoch``
     - Copied into every decision tag of the frame. The encoder toggles it after every core
       reset.

The frame has ``rows = ceil((height8_m1 + 1) / 4)`` CTU rows, 1 to 256. Its last row holds
``k = (height8_m1 + 1) mod 4`` quarter rows, or 4 when that is 0, and its target is
``(row_target * k) >> 2``.

A command is transferred when ``s_cmd_valid`` and ``s_cmd_ready`` are both high at an edge.
``s_cmd_ready`` is high when the core is out of reset, has received a full configuration copy
since the reset, and holds no pending command. It falls for at least the cycle after a
transfer. The command stays pending until its frame starts, and ``s_cmd_ready`` rises again two
cycles after that start. One command is consumed per frame. After a core reset the first
configuration copy arrives within about 100 ns (31 quiet cycles and one handshake round), and
``s_cmd_ready`` stays low until then.

Decision
========

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``estimate``
     - Chosen lane's corrected estimate in bits, ``min(C_sel >> 4, 0xFFFFF)``.
   * - 25:20
     - ``qp``
     - Issued QP, ``bqp + offset``, always 0 to 51.
   * - 29:26
     - ``offset``
     - Signed: chosen lane's clipped QP minus the clipped base QP, -1 to +2 with four lanes.
   * - 37:30
     - ``row``
     - Row index in the frame, 0 to rows - 1.
   * - 38
     - ``parity``
     - Frame parity. The first frame after a core reset has parity 0.
   * - 39
     - ``epoch``
     - From the frame command.

Bits 39:30 form the tag ``{epoch, parity, row}``. ``m_dec_valid`` rises with stable data and
stays high until ``m_dec_ready`` is sampled high. It falls in the cycle after the transfer.
``m_dec_valid`` rises at least 9 + ceil(LANES / 2) cycles (11 with four lanes) after the previous
decision's transfer. There is exactly one decision per row, in row order. The decision of a row
leaves at most 170 cycles after the row's last beat is transferred, provided that
``m_dec_ready`` is high from that beat to the transfer.

Row bit count
=============

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Meaning
   * - 21:0
     - ``count``
     - Coded bits of the row.
   * - 29:22
     - ``row``
     - Echoed from the decision.
   * - 30
     - ``parity``
     - Echoed from the decision.
   * - 31
     - ``epoch``
     - Echoed from the decision.

The encoder returns exactly one count per transferred decision, in decision order. A count is
booked if bits 31:22 equal the tag of the oldest outstanding decision. Any other count is
dropped and counted in ``COUNTERS.dropped_counts``. If a count is never returned, its entry stays
at the head of the table and every later count is dropped. The input then stalls at a row end
once all 32 entries are in use, until a core reset.

``s_bits_ready`` is a register. After a count is transferred in cycle t it is low from t + 1 and
is high again in the cycle below, which is the first cycle in which the next count can be
transferred. A booked count removes its entry from the table. If later decisions are still
outstanding, the port also waits until the corrected estimate of the new oldest entry has been
worked out again on the controller's multiplier (maracaibo-rc specification, Decision), which
ends in cycle t + 6. A decision counts as outstanding here if it was transferred before cycle t.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - No later decision outstanding
     - Later decisions outstanding
   * - Dropped
     - t + 2
     - t + 2
   * - Booked, entry excluded from the history
     - t + 3
     - t + 7
   * - Booked, estimate 0 or ratio saturated
     - t + 4
     - t + 7
   * - Booked, ratio divided
     - t + 20
     - t + 20

The multiplier is not free for that work in the ``ceil(LANES / 2)`` cycles after the controller
takes a row's lane sums. When those cycles cover cycle t + 3, the t + 7 entries move to
``ceil(LANES / 2) + 5`` cycles after the take. With four lanes this is t + 8 for sums taken in
cycle t + 1 and t + 9 for sums taken in cycle t + 2.

A booked count changes ``F`` at the end of cycle t + 3. Its history word and written-row count
change at the end of cycle t + 19 for a divided ratio, or t + 3 for a zero estimate or a
saturated ratio, one cycle later if the write meets a read of the same bank.

In release 1.2 a divided ratio below 0x1000 is written as 0x1000 (maracaibo-rc specification,
Count booking). The count is still timed as a divided ratio in the table above, and a write that
is held by a read of its bank stores the floored word.

Register ring
=============

Packets
-------

A packet is six bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. Packets may
follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``{op[7:6], hop[5:0]}``
   * - 1
     - Register address
   * - 2 to 5
     - Data, least significant byte first

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - op
     - Action of a node
   * - 0, empty
     - Forwarded unchanged.
   * - 1, write
     - With hop 0, the register is written when byte 5 arrives, and the packet is forwarded as a
       response (op 3, hop 0) with its data unchanged. Otherwise forwarded with hop - 1.
   * - 2, read
     - With hop 0, forwarded as a response (op 3, hop 0) with bytes 2 to 5 replaced by the
       register's value as it stood when byte 2 arrived. Otherwise forwarded with hop - 1.
   * - 3, response
     - Forwarded unchanged.

Each node forwards every byte one ``ring_clk`` cycle later. The first node after the ring master
is reached with hop 0, the next with hop 1, and so on, so both encoder instances are identical
and are told apart only by their place on the ring. If ``ring_in_valid`` drops inside a packet,
the bytes that arrived are forwarded as for a whole packet, and nothing is executed. A write to a
read-only or unmapped address changes nothing, and a read of an unmapped address returns 0.

Register map
------------

Registers are 32 bits wide and live in the ``ring_clk`` domain. Unused bits read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 7 15 7 51 20

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - Block identifier, with the metal revision in ``[7:0]`` (1 in release 1.1, 2 in
       release 1.2)
     - 0x52430001 (1.1), 0x52430002 (1.2)
   * - 0x01
     - ``WEIGHT0``
     - RW
     - ``w_nz[7:0]``, ``w_gt1[15:8]``, ``w_gt2[23:16]``, ``w_rem[31:24]``, Q4.4
     - 0x10101018
   * - 0x02
     - ``WEIGHT1``
     - RW
     - ``w_sig[7:0]``, ``w_csbf[15:8]``, ``w_last[23:16]``, ``w_blk[31:24]``, Q4.4
     - 0x1010100C
   * - 0x03
     - ``QUANT``
     - RW
     - ``deadzone[8:0]``, in 1/512
     - 171
   * - 0x04
     - ``BUFFER_SIZE``
     - RW
     - Virtual buffer size in bits, ``[27:0]``
     - 2,000,000
   * - 0x05
     - ``TARGET_LEVEL``
     - RW
     - Target fullness in bits, ``[27:0]``
     - 1,000,000
   * - 0x06
     - ``GAIN``
     - RW
     - ``gain_shift[3:0]``
     - 3
   * - 0x10
     - ``FULLNESS``
     - RO
     - ``F >> 4`` in bits, as last copied from the core
     - 0
   * - 0x11
     - ``COUNTERS``
     - RO
     - ``frames[15:0]`` (frame starts, wrapping), ``dropped_counts[23:16]``,
       ``discarded_beats[31:24]`` (both saturating at 255), as last copied
     - 0

Writes land in shadow registers. The core copies the whole set over the crossing and applies it
at the next frame start. A write whose byte 5 reaches the node at least 100 ns before the ``clk``
edge that ends the frame's start cycle is in effect for that frame. The bound covers the rest of
a handshake round in progress and the next copy, at most nine ``ring_clk`` and seven ``clk``
cycles, including one cycle of synchronizer uncertainty at each crossing and one ``clk`` cycle
for the core's clock region to open.

A status read returns the core's values of at most 100 ns before its byte 2 arrives. The core
loads its status when it raises ``req``, the ring side copies it at most 3R later, and a
handshake round lasts at most 3R + 4P + max(32P, 3R + 3P), with P the ``clk`` and R the
``ring_clk`` period (maracaibo-rc specification, Crossings, First transfer after a reset). The
values are therefore at most 96.6 ns old at 941 ps and 96.1 ns at 870 ps.

During ``ring_rst_n`` the node ignores its input and ``ring_out_valid`` is low. After the reset
the node takes a byte as the start of a packet only after ``ring_in_valid`` has been low for a
cycle, so the tail of a packet cut by the reset is neither executed nor forwarded. An idle cycle
in the last reset cycle counts, so a packet may start right after the reset.

Resets at the ports
===================

From the first ``clk`` edge after ``rst_n`` falls, ``s_coef_tready``, ``s_cmd_ready``,
``s_bits_ready`` and ``m_dec_valid`` are low. From the first ``ring_clk`` edge after
``ring_rst_n`` falls, ``ring_out_valid`` is low. They stay low until two edges after the pin is
released, and the ready signals rise no earlier than the cycle after that.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Transfer at the edge at which a reset has already been asserted
     - Lost. The source may see the handshake, but the block keeps nothing of it. A decision
       transferred at that edge has no outstanding entry, so its count will be dropped.
   * - Beats after a core reset
     - Discarded up to the next ``frame_first`` beat. That beat is held until a command has been
       accepted, which waits for the first configuration copy.
   * - Count after a core reset
     - Dropped, because the table is empty or the tag's epoch differs from every new decision.
   * - Command after a core reset
     - Not accepted until the first configuration copy has arrived.
   * - Ring packet in flight at a ring reset
     - Not executed. Bytes before the reset were forwarded, bytes after it are not.
   * - Core reset while a configuration copy is in progress
     - The received set is marked invalid and a new copy is requested. The ring side finishes
       its half of the handshake on its own.
   * - Ring reset while a copy is in progress
     - The core receives a whole old set or a whole set of reset values, never a mix.

Meeting requests
================

Where two requests meet on one register or resource, the outcome is as follows. "Cycle" means a
``clk`` cycle unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Bit count and a row's decision (snapshot rule)
     - Row r's decision uses ``F``, the written-row count and the history word as they stand in
       the cycle in which the controller takes row r's lane sums. Updates that land at the end of
       that cycle or later are not included. The sums are taken at the earliest two cycles after
       the previous decision's transfer.
   * - Decision update and count update of ``F`` in one cycle
     - Both terms are added and the sum is clamped once. The decision's term lands
       7 + ceil(LANES / 2) cycles (nine with four lanes) after its sums are taken, which is the
       first cycle of ``m_dec_valid``.
   * - Count and the transfer of its own decision in one cycle
     - The count is compared before the entry exists and is dropped. An entry is matched by
       counts transferred from the cycle after its decision's transfer.
   * - Count and a frame start that excludes its entry
     - The order is free. ``F`` takes the count, and the history bank that the frame start
       clears shows no word from it. The exclusion acts two cycles after the frame start, and a
       ratio write still in the divider at that point is cancelled.
   * - History write and history read of the same bank
     - The read sees the word and the written-row count as they were before the write. The write
       is delayed by one cycle.
   * - History write and a clear of its bank in one cycle
     - The write is dropped.
   * - Frame command and frame start
     - They never meet. ``s_cmd_ready`` is low from the transfer of a command until two cycles
       after its frame starts.
   * - Configuration copy and frame start
     - The frame takes the set received by the end of its start cycle. A copy that completes
       later applies at the next frame start.
   * - Ring write and the core's copy
     - The holding register loads the shadow registers at every ``ring_clk`` edge between
       rounds. A write that lands at the same edge as the last load before a round goes with the
       next round. Every copy is the whole set as it stood at one ``ring_clk`` edge, so writes to
       several registers take effect together only if all are done 100 ns before the frame
       starts.
   * - Ring write and ring read of the same register
     - Packets pass a node one after the other, so the ring order decides. A read after a write
       returns the new value.
   * - Ring read of a status register and a status copy
     - The read returns one whole copy, the one present when byte 2 arrived. ``FULLNESS`` and
       ``COUNTERS`` read in two packets may come from different copies.
   * - Ring write and ``ring_rst_n``
     - A write completed before the reset is lost, and the register returns to its reset value.
       For the 100 ns rule the reset values count as written at the release of ``ring_rst_n``.
   * - ``rst_n`` and an in-flight transfer on any core port
     - The transfer is lost (see Resets at the ports).
   * - Beat with ``frame_first`` inside a frame
     - Taken as data of the current frame.
   * - Frame start and the previous frame's last decision
     - The frame starts after that decision's transfer, in the cycle given in Handshake.

Verification notes
==================

The reference model books the count of decision n after decision n + L and before decision
n + L + 1. The RTL gives the same result whenever the count of decision n has been transferred,
and ``s_bits_ready`` has risen again, before row n + L + 1's sums are taken. Without decision
backpressure that always holds, because the next row's last beat comes hundreds of cycles
later. When ``m_dec_ready`` is held low long enough for the next row's sums to wait, the testbench
must return the count of decision n while decision n + L is still offered, and accept decision
n + L only after ``s_bits_ready`` is high again.
