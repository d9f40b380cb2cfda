==============================
maracaibo-rc integration notes
==============================

``maracaibo_rc`` is one flat hard macro of 182.412 x 123.12 um. The encoder chip holds two
instances, one in each encode pipeline, and both are placed from the same views. Coefficients from
the transform stage enter on the west edge, the entropy-coder links are on the east edge, the
clocks, resets and register ring are on the north edge, and the scan ports are on the south edge.
Port fields and cycle timing are given in the maracaibo-rc interface document, and reset and
clock behaviour in the maracaibo-rc specification.

The figures in these notes are marked with their run. Those of r17 come from the clean run of
release 1.2, metal ECO 1 on release 1.1. Those of r15 come from the clean run of release 1.1,
and hold for release 1.2 too where no r17 figure is given, because ECO 1 kept every cell, the
pins, the grid and the clock tree (r17 rebuilt r15's final netlist and DEF byte for byte, and
moved insertion by 0.1 ps at most). Those of r12 come from release 1.0 and were not measured again, because release 1.1
kept the pins, the floorplan and the grid (r13 built the same netlist and layout as r12, byte for
byte).

Pins
====

Signal pins are on M4 on the east and west edges and on M5 on the north and south edges. The
``clk`` pin is on the north edge 1.98 um from the northwest corner, where the encoder's clock
spine taps it (the specification allows 5 um). The table below was printed from the final
database of r12 by ``scripts/pin_table.tcl`` (``make pin_table``). Locations are pin centres in
um, counted from the west end of the north and south edges and from the south end of the east and
west edges. A bus gives the span of its bits, and the LEF gives every bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Side
     - Layer
     - Location (um)
   * - ``clk``
     - 1
     - input
     - north
     - M5
     - 1.98
   * - ``rst_n``
     - 1
     - input
     - north
     - M5
     - 9.95
   * - ``ring_out_data``
     - 8
     - output
     - north
     - M5
     - 90.30 to 91.93
   * - ``ring_in_data``
     - 8
     - input
     - north
     - M5
     - 90.40 to 91.55
   * - ``ring_in_valid``
     - 1
     - input
     - north
     - M5
     - 90.97
   * - ``ring_rst_n``
     - 1
     - input
     - north
     - M5
     - 91.74
   * - ``ring_out_valid``
     - 1
     - output
     - north
     - M5
     - 92.03
   * - ``ring_clk``
     - 1
     - input
     - north
     - M5
     - 92.12
   * - ``s_cmd_data``
     - 48
     - input
     - west
     - M4
     - 57.28 to 64.76
   * - ``s_coef_tlast``
     - 1
     - input
     - west
     - M4
     - 57.37
   * - ``s_cmd_ready``
     - 1
     - output
     - west
     - M4
     - 57.56
   * - ``s_coef_tdata``
     - 32
     - input
     - west
     - M4
     - 57.76 to 65.63
   * - ``s_coef_tuser``
     - 8
     - input
     - west
     - M4
     - 58.24 to 73.88
   * - ``s_coef_tready``
     - 1
     - output
     - west
     - M4
     - 59.58
   * - ``s_cmd_valid``
     - 1
     - input
     - west
     - M4
     - 64.86
   * - ``s_coef_tvalid``
     - 1
     - input
     - west
     - M4
     - 65.82
   * - ``m_dec_data``
     - 40
     - output
     - east
     - M4
     - 57.95 to 65.15
   * - ``s_bits_data``
     - 32
     - input
     - east
     - M4
     - 58.04 to 64.76
   * - ``s_bits_valid``
     - 1
     - input
     - east
     - M4
     - 59.96
   * - ``m_dec_valid``
     - 1
     - output
     - east
     - M4
     - 62.56
   * - ``s_bits_ready``
     - 1
     - output
     - east
     - M4
     - 64.38
   * - ``m_dec_ready``
     - 1
     - input
     - east
     - M4
     - 64.96
   * - ``scan_in``
     - 4
     - input
     - south
     - M5
     - 60.64 to 60.92
   * - ``scan_en``
     - 1
     - input
     - south
     - M5
     - 90.97
   * - ``scan_out``
     - 4
     - output
     - south
     - M5
     - 91.07 to 91.36

Clocks
======

``clk`` runs at 941 ps in ``func`` and 10 ns in scan shift. ``ring_clk`` runs at 10 ns in both
modes and is asynchronous to ``clk``. Every register and SRAM clock pin is reached through the
block's own tree, so the chip delivers each clock to its pin only.

We give the arrival of the clock edge at the register and SRAM clock pins, counted from the clock
pin, for balancing against the neighbouring blocks. The latest and earliest sinks and the skew come
from our own clock check (late arrivals with the 5% derate), and the mean comes from the sign-off.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latest sink (ps)
     - Earliest sink (ps)
     - Skew (ps)
     - Mean (ps)
     - Run
   * - ``clk``
     - SS
     - 326.8
     - 271.6
     - 55.2
     - 275.4
     - r15
   * - ``clk``
     - FF
     - 207.4
     - 167.3
     - 40.1
     - 171.6
     - r15
   * - ``ring_clk``
     - SS
     - 138.0
     - 110.3
     - 27.7
     - 116.9
     - r15
   * - ``ring_clk``
     - FF
     - 87.4
     - 69.6
     - 17.8
     - 73.2
     - r15

Insertion delay and skew are within the specification's 350 ps and 80 ps at both corners. The
slowest sinks are lane flops at the far end of the lanes region and the read-data registers of
CTU buffer B, behind its read gate in the channel between the buffer's SRAMs at the southwest,
both at about 327 ps at SS.

The neighbours' registers should be clocked at the block's mean arrival, not at its pin, because
the port budgets count from that mean. The registers on port paths sit within 21.5 ps of the mean
of ``clk`` at SS (sign-off, r15).

Port budgets
============

Every port is registered beside its pin, and no path runs combinationally from an input to an
output. A budget is the part of the period that is spent outside the block. It counts from the
mean clock arrival at the block's registers, with minimum delays of 0, a ``BUFx4_ASAP7_75t_R``
driver on every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - ``func``
     - ``shift``
   * - Coefficients
     - ``s_coef_*``
     - West
     - 376 ps on ``clk``
     - 4 ns on ``clk``
   * - Frame commands
     - ``s_cmd_*``
     - West
     - 470 ps on ``clk``
     - 4 ns on ``clk``
   * - Row bit counts and decisions
     - ``s_bits_*``, ``m_dec_*``
     - East
     - 424 ps on ``clk``
     - 4 ns on ``clk``
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - North
     - 5 ns on ``ring_clk``
     - 5 ns on ``ring_clk``
   * - Scan chains 0 to 2, scan enable
     - ``scan_in[2:0]``, ``scan_out[2:0]``, ``scan_en``
     - South
     - 376.4 ps on ``clk``
     - 4 ns on ``clk``
   * - Scan chain 3
     - ``scan_in[3]``, ``scan_out[3]``
     - South
     - 4 ns on ``ring_clk``
     - 4 ns on ``ring_clk``

The shift budgets are 40% of the 10 ns shift period. In ``func`` the scan ports get 40% of the
core period, although ``scan_en`` is held low there.

To turn a budget into a time at the pins, add the mean arrival of the clock (275.4 ps for ``clk``
at SS, r15). At SS a coefficient beat must therefore reach the west pins within 275.4 + 376 =
651.4 ps of the ``clk`` edge at the clock pin, and an output is valid at the pin no later than
941 - 28 - 424 + 275.4 = 764.4 ps after it, with 28 ps of setup uncertainty. With the Liberty
models the top level needs no such sums, because their port arcs include the block's clock tree.

Resets
======

``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` the ring node on ``ring_clk``. Both are
active low and assert asynchronously at the pin. Each is released through a two-flop
synchronizer in its own domain, so release may come at any time. The pin must reach its
synchronizer within one core period (941 ps), which the SDC bounds without a hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every unit on ``clk``, the outstanding decisions, pending and active frame command and
       the active configuration
     - Ring node and its registers, SRAM contents
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Ring node, its registers (to reset values) and the status copy
     - Everything on ``clk``, the active configuration included

Either reset may be asserted alone and at any time.

* A core reset alone loses every transfer in flight at the edge where it is asserted. Afterwards
  ``s_cmd_ready`` stays low until the core has a fresh configuration copy from the ring (about
  100 ns), beats are discarded up to the next ``frame_first`` beat, and counts for older
  decisions are dropped. The ring keeps every register written so far.
* A ring reset alone returns every ring register to its reset value and cuts the packet in
  flight. The core keeps running on its active configuration and takes the reset values at the
  next frame start, after the next copy.

Register ring
=============

The node is addressed by hop count, not by a strapped address, so the two instances are
identical. The ring master reaches the first node after it with hop 0, the second with hop 1,
and so on. Each node delays every byte by one ``ring_clk`` cycle, and a response travels the rest
of the ring back to the master. The chip's ring order therefore decides which hop value reaches
which pipeline, and software must use the same order.

Software can tell the releases apart by ``ID``: bits 7:0 hold the metal revision, 1 in release
1.1 (0x52430001) and 2 in release 1.2 (0x52430002). Both releases have the same pins, outline,
grid and cell placement, so one floorplan slot serves either.

Configuration written on the ring is applied at the next frame start. A write takes effect at a
frame if its last byte reaches the node at least 100 ns before that frame starts. ``FULLNESS``
and ``COUNTERS`` are copies from the core and are at most one handshake round old.

What the encoder must do
========================

* Offer a frame command for every frame and stream the frame with ``frame_first`` (TUSER bit 5)
  on its first beat only. The command may come after that beat, which is held until the command
  has been accepted.
* Take one decision per row on ``m_dec_*`` and return exactly one count per transferred decision
  on ``s_bits_*``, in decision order, with the decision's tag in bits 31:22. A count offered in
  the cycle of its decision's transfer is dropped.
* Hold a count while ``s_bits_ready`` is low. It can stay low for up to 19 cycles while the
  block divides the history ratio.
* Never skip a count. A missing count blocks the booking of every later one, and only a core
  reset recovers.
* Toggle ``epoch`` (command bit 47) after every core reset, because the frame parity restarts at
  0, and do not hold counts across a second core reset.
* Restart the stream at a frame's first beat after a core reset. Beats of the cut frame that are
  still offered are accepted and discarded.

Up to 32 decisions may be outstanding, which is about eleven rows more than 4K120 needs. When all
32 are in use, the input stalls at the next row end until a count returns.

Scan
====

Each instance has four chains, stitched by placement after synthesis. The RTL drives
``scan_out`` with 0, and only the netlist and the layout views carry the chains. Scan shift runs
at 100 MHz on both clocks. ``scan_en`` opens every clock gate and holds every SRAM ``ce_in`` low,
so shift never writes an array. ``scan_en`` must be low in functional operation.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
     - Output polarity
     - Run
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 2,566
     - same
     - r15
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 2,566
     - same
     - r15
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 2,567
     - inverted
     - r15
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``ring_clk``
     - 380
     - same
     - r15

Every scan flop (``SDFHx1``) has only an inverting output, so the polarity at ``scan_out`` follows
the number of inversions along the chain, which the chain record of the scan stage counts. The
four flops of the two reset synchronizers have no scan twin and are on no chain. No chain mixes
clocks.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V at SS. The grid is built as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - Rails under every row
   * - M5, M6
     - Straps of 0.12 and 0.288 um at a 10.8 um pitch, and M5 straps over each SRAM's M4 supply
       pins
   * - M7
     - Straps of 0.544 um at a 21.6 um pitch
   * - M8
     - Horizontal straps of 1.6 um at a 21.6 um pitch, 5 for VDD and 6 for VSS
   * - M9
     - Vertical straps of 1.6 um at a 21.6 um pitch, 8 for each supply, from 2.151 to 120.969 um

The M9 straps are the supply pins of the database. The LEF gives the M8 straps as supply pins as
well, so that the chip grid can join the block on either layer. Signals never use M8 or M9, and
the LEF obstructs M1 to M7 over the whole block.

The sign-off's static IR drop inside the block, fed at every M9 strap, is 2.04% (12.8 mV) on VDD
and 1.71% (10.8 mV) on VSS against the specification's 3% per rail (r15). The worst point is at
the root clock buffer near the northwest corner. In r15 the block drew 23.8 mW on the workload
at SS. Of this, 18.4 mW is SRAM power, 3.4 mW from the SRAM's own view and 2.5 mW added for every
SRAM as active. The chip grid's drop down to the M9 straps adds to the block's own, so the chip's budget
must leave room for it.

.. list-table::
   :header-rows: 1

   * - Case
     - Standard-cell power
     - Ratio to full load
     - Limit
     - Run
   * - Full load, two coefficients every cycle (``workload``)
     - 5.597 mW
     - 100%
     -
     - r15
   * - 4K30 input rate (``rate4k30``)
     - 1.422 mW
     - 25.4%
     - 35%
     - r15
   * - Idle, configured, no beats (``idle``)
     - 0.448 mW
     - 8.0%
     - 15%
     - r15

Standard-cell figures are at SS, 0.63 V, 100 C with the named bench run's activity. The SRAM
power rests on the SRAM's typical-only model, so it is an estimate, and so are the total power
and the IR drop that include it.

Two instances on the chip
=========================

The two instances are identical, and nothing inside the block tells them apart. The integrator
must keep the following apart between them.

* Clock taps. Each ``clk`` pin gets its own tap from the spine at its northwest corner, balanced
  to the neighbours of its own pipeline. The two taps need not be balanced to each other,
  because no ``clk`` path joins the instances. The ring joins them on ``ring_clk`` only, with
  5 ns budgets at each end.
* Core resets. Each pipeline's ``rst_n`` must reach only its own instance, so that one pipeline
  can be reset alone.
* Ring order. Both nodes sit on the register ring, and their order on it sets the hop value of
  each pipeline. Software must address them in the chip's ring order. A shared ``ring_rst_n``
  resets the configuration of both pipelines.
* Scan chains. The eight chains are joined to the chip's test access separately, or end to end
  only with chains of the same clock. Chains 0 to 2 shift on ``clk`` and chain 3 on ``ring_clk``,
  so chain 3 of either instance must never be joined to a ``clk`` chain.

Spare cells and metal-only ECOs
===============================

The base layers carry 102 spare groups, 918 cells in all, for fixes that change only metal and
vias. Each group has two ``INVx2``, one each of ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
``XOR2x1`` and ``BUFx4``, and a ``TIELOx1`` that holds all of the group's inputs low. All are RVT.
Their outputs are open, they are on no scan chain and no clock net, and they are dont_touch in
the database. The cells are named ``spare_<group>_<index>``, the tie cell
``spare_<group>_tie`` and its net ``spare_<group>_low``, so the DEF and the netlist list them.

The groups follow the logic. Every 20 um bin of the core that holds cells has at least one group,
and the rest go by each bin's share of the cells, so the lane stripes and the controller hold the
most. Every 10 um tile with 20 cells or more has a group within 20 um (our floorplan check, which
measured 10.9 um at most in r15). Flops and clock gates are not among the spares, so a change
that needs a new register needs a new base.

A metal-only fix on the final database takes these steps:

1. Read ``6_final.odb`` and the final SPEF for each corner.
2. Run ``global_route -start_incremental``. The fillers stay, because no cell is added or moved.
3. Clear dont_touch on the chosen spares and their tie net, disconnect their inputs from the tie
   net, and connect them to the nets of the fix.
4. Destroy the wire of every net whose pins changed (``odb::dbWire_destroy``), then run
   ``global_route -end_incremental`` and ``detailed_route``.
5. Sign off with a configuration that includes the block's and adds a ``[frozen]`` table with
   ``keep = ["base_layers", "pins", "outline"]`` and the start database, as
   ``signoff/maracaibo_rc_eco.toml`` does for the hold ECO.

The block's own hold ECO (``flow/eco.tcl``) routes in the same way after it adds buffers, and in
r15 it added 35 cells, moved none, rerouted 88 nets and left a clean route.

Metal ECO 1 (release 1.2) is such a fix. ``eco/eco1.tcl`` takes a hand-written gate list
(``eco/eco1_gates.tcl``), finds each gate's nets by query on the final database of release 1.1,
and gives each gate the nearest free spare of a fitting master. A NAND2 or NOR2 may also be an
``OAI22x1`` or ``AOI22x1`` with paired or crossed inputs. The ratio floor took 17 cells in six
groups beside the divider and the history's write path, among them a ``BUFx4`` for the zero
detect, and the metal revision took three cells and one tie of the group inside the ring node.
That leaves 796 free spares, and 95 of the 102 groups whole (r17). Its own sign-off configuration
(``signoff/maracaibo_rc_eco1.toml``) holds the base layers, clock tree, pins and outline of the
base's final database under ``[frozen]``, with no cell added, removed, resized or moved, and
compares the layout with the patched RTL. The ECO's run records give the spares used and the
figures before and after.

A change that needs a register, a clock gate or more logic than the groups near it hold needs a
new base.

Hand-off views
==============

``make handoff`` builds every view from the final database of ``make signoff`` into
``build/handoff`` for release 1.1 and into ``build/eco1/views/handoff`` for release 1.2, and then
loads each view in the tool that would use it. The target fails when a load fails, or when the
LEF of release 1.2 differs from that of release 1.1 in its outline or in any pin. The views are
not kept in the repository. The files below have the same names in both folders.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner and mode
   * - ``maracaibo_rc.gds``
     - Final layout, SRAMs by reference
     -
   * - ``maracaibo_rc.lef``
     - Abstract with signal pins on M4 and M5, supply pins on M8 and M9, obstructions on M1 to M7
     -
   * - ``maracaibo_rc.v``
     - Routed netlist with scan chains and clock tree, without fill and tap cells
     -
   * - ``maracaibo_rc_ss.lib``
     - Timing model of the ports, with extracted parasitics and propagated clocks
     - SS, 0.63 V, 100 C, ``func``
   * - ``maracaibo_rc_ff.lib``
     - Timing model of the ports, with extracted parasitics and propagated clocks
     - FF, 0.77 V, 0 C, ``func``
   * - ``maracaibo_rc_ss.spef``, ``maracaibo_rc_ff.spef``
     - Extracted parasitics of the routed design
     - SS and FF
   * - ``maracaibo_rc_func.sdc``, ``maracaibo_rc_shift.sdc``
     - Clocks at the ports, port budgets and exceptions with their reasons
     - ``func`` and ``shift``

Notes on the views:

* ASAP7 has one set of extraction rules, so the two SPEF files carry the same parasitics. Only
  the cell views differ between the corners.
* Each timing model is written in a session with only its own corner loaded, and from constraints
  without input drivers or derates, so that the top level applies its own. The models carry the
  clock tree as its shortest and longest path: 229.0 and 295.1 ps for ``clk`` and 87.5 and
  120.5 ps for ``ring_clk`` at SS, and 145.4 and 190.7 ps and 57.5 and 78.3 ps at FF (rising
  edge, no derate, r15). The models have no supply pins, and the LEF carries them.
* The SDC files name the register nearest the mean clock arrival as ``-reference_pin`` of every
  budget, so they are read with the netlist, not with the models. In ``shift`` that register and
  its mean are taken over the ungated registers only (267.2 ps for ``clk`` at SS, r15), because
  OpenSTA passes no clock edge through a clock gate whose test enable is held high.
* The SRAM has only a typical view. No port arc passes through an SRAM, because every port is
  registered beside its pin.
* The worst hold slack inside the block is +14.1 ps at FF in release 1.2 (sign-off, r17) and
  +14.0 ps in release 1.1 (r15), with the clock pin
  driven by a ``BUFx4_ASAP7_75t_R``. The block is signed off with at least 10 ps of hold slack,
  because hold inside an ASAP7 block has read 4 to 6 ps worse in flat chip timing, from the chip's
  clock-pin slew and edge parasitics. The block has not been timed flat inside a chip, so the top
  should still time it flat at FF (netlist and SPEF) as well as with the model.
