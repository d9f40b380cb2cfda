==============================
maracaibo-rc integration notes
==============================

``maracaibo_rc`` is one flat hard macro, placed once in each of the encoder's two encode
pipelines. Both placements use the same views. Coefficients from the transform stage enter on the
west edge, the entropy-coder links are on the east edge, the clock, resets and register ring are
on the north edge, and the scan ports are on the south edge. Port fields and timing are given in
the maracaibo-rc interface document.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pin
     - Placement
     - Requirement at the boundary
   * - ``clk``
     - North edge, within 5 um of the northwest corner
     - 941 ps in ``func``, 10 ns in scan shift. Tapped from the encoder's spine. Insertion from
       the pin to any flop or SRAM clock pin is at most 350 ps and skew at most 80 ps at SS, to
       match the neighbouring blocks.
   * - ``ring_clk``
     - North edge
     - 10 ns, asynchronous to ``clk``. Also the shift clock of scan chain 3.
   * - ``rst_n``
     - North edge
     - Active low, asserted asynchronously, at least 4 ``clk`` cycles. Release may be
       asynchronous, because the block synchronizes it. The pin must reach the synchronizer
       within one core period.
   * - ``ring_rst_n``
     - North edge
     - Active low, asserted asynchronously, at least 4 ``ring_clk`` cycles. Independent of
       ``rst_n``.

Either reset may be applied alone at any time. The ring keeps its registers through a core reset,
and the core keeps its active configuration through a ring reset. Every transfer in flight at the
edge where a reset is asserted is lost, and no port accepts a transfer while its logic is in
reset.

Ports and budgets
=================

Every port is registered beside its pin, and no path runs combinationally from an input port to
an output port. The budgets below are the part of the ``clk`` period taken outside the block,
counted from the mean clock arrival at the port registers. The block is timed with a
``BUFx4_ASAP7_75t_R`` driver on every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input and output delay
   * - Coefficients, ``s_coef_*``
     - West, middle band
     - 376 ps
   * - Frame commands, ``s_cmd_*``
     - West, middle band
     - 470 ps
   * - Row bit counts, ``s_bits_*``
     - East, middle band
     - 424 ps
   * - Decisions, ``m_dec_*``
     - East, middle band
     - 424 ps
   * - Register ring, ``ring_*``
     - North
     - 5 ns on ``ring_clk``
   * - Scan, ``scan_*``
     - South
     - 4 ns in shift (40% of 10 ns)

Register ring
=============

The node is addressed by hop count, not by a strapped address, so the two instances are
identical. The ring master reaches the first node after it with hop 0, the second with hop 1,
and so on. Each node adds one ``ring_clk`` cycle to every byte, and a response travels the rest
of the ring back to the master. The chip's ring order therefore fixes which hop value reaches
which pipeline, and software must use the same order.

Configuration written on the ring is applied at the next frame start. A write is certain to take
effect at a frame if it completes at least 100 ns before that frame's first beat is offered.
``FULLNESS`` and ``COUNTERS`` are copies from the core, refreshed about every 100 ns.

Encoder sequence
================

#. Program the registers that differ from their reset values. The defaults work as they are.
#. Offer the frame command. ``s_cmd_ready`` rises once the core holds a configuration copy, about
   100 ns after a core reset.
#. Stream the frame, with ``frame_first`` (TUSER bit 5) set on its first beat only. The command
   may arrive after that beat, which is held until the command has been accepted.
#. Offer the next command at any time during the frame. It is accepted two cycles after the
   current frame has started.
#. Take one decision per row on ``m_dec_*``, and return one bit count per decision on
   ``s_bits_*``.

Counts
------

* Counts return in decision order, exactly one for each transferred decision, with bits 31:22
  echoing the decision's tag ``{epoch, parity, row}``.
* A count is matched from the cycle after its decision's transfer. A count offered in the same
  cycle is dropped.
* Up to 32 decisions may be outstanding. When all 32 are in use, the block stalls its input at
  the next row end until a count returns. This is about eleven rows more than 4K120 needs.
* A count that is never returned cannot be skipped. Every later count is dropped, the input stops
  at a row end once the table is full, and only a core reset recovers.
* Between two counts ``s_bits_ready`` is low for up to 19 cycles while the history ratio is
  divided, so the coder must be able to hold a count that long.

After a core reset
------------------

* Toggle ``epoch`` (command bit 47) in every command after each core reset. The parity restarts
  at 0, so without the epoch a late count from before the reset could match a new decision.
* Counts still owed from before the reset may be returned or dropped. The block discards them
  either way. They must not be held across a second core reset, because the epoch then repeats.
* Restart the stream at a frame's first beat, marked with ``frame_first``. Beats of the cut frame
  that are still offered are accepted and discarded, so the source never needs to withdraw a
  beat.
* The history restarts, so the first frame after a reset uses a ratio of 1.0 on every row.

Scan
====

There are four chains. Chains 0 to 2 shift on ``clk`` and chain 3 on ``ring_clk``, both at
100 MHz in shift mode. ``scan_en`` opens every clock gate and holds every SRAM ``ce_in`` low, so
shift never writes an array. ``scan_en`` must be low in functional operation. The chains are
stitched after placement, so the RTL drives ``scan_out`` with 0 and only the netlist and the
layout views carry the chains.

Power
=====

All figures are at SS, 0.63 V, 100 C, with the activity of the named bench run. Static IR drop is
limited to 3% per rail inside the block, with 2.5 mW drawn by every SRAM at once. The drop of
the chip grid above the block adds to this, so the chip's own budget must leave room for the
block's 3%.

.. list-table::
   :header-rows: 1

   * - Case
     - Activity
     - Standard-cell power
     - Ratio to full load
     - Limit
   * - Full load, two coefficients every cycle
     - ``workload``
     - not yet measured
     - 100%
     -
   * - 4K30 input rate
     - ``rate4k30``
     - not yet measured
     - not yet measured
     - 35%
   * - Idle, configured, no beats
     - ``idle``
     - not yet measured
     - not yet measured
     - 15%
   * - Static IR drop, worst rail
     -
     - not yet measured
     -
     - 3%

Figures that rest on the typical-only SRAM view are estimates.

Hand-off views
==============

``make views`` builds every view from a clean checkout and the installed tools. The views are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Final layout of ``maracaibo_rc``, SRAMs by reference
   * - LEF
     - Abstract with pin shapes and obstructions
   * - Liberty
     - Timing model of the block's ports
   * - Netlist
     - Verilog of the routed design with scan chains and clock tree
   * - SPEF
     - Extracted parasitics of the routed design
   * - SDC
     - ``func`` and ``shift`` constraints of the block
