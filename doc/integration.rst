==============================
maracaibo-rc integration notes
==============================

``maracaibo_rc`` is one flat hard macro of 182.412 x 123.12 um. The encoder chip holds two
instances, one in each encode pipeline, and both are placed from the same views. Coefficients from
the transform stage enter on the west edge, the entropy-coder links are on the east edge, the
clocks, resets and register ring are on the north edge, and the scan ports are on the south edge.
Port fields and cycle timing are given in the maracaibo-rc interface document, and reset and
clock behaviour in the maracaibo-rc specification.

These notes describe release 2.1. Its layout is that of release 2.0, a new layout with exactly
the function of release 1.2, built once at 870 ps; 2.1 mends only the bench's reset sweep, and its
clean run (r23) rebuilt the final netlist, DEF and GDS of 2.0 byte for byte. The layout keeps the
outline of releases 1.x, so the chip's floorplan slot serves it, but its cells, clock tree and
wiring are new, and no layout figure of an earlier release holds for it. The figures in these
notes are marked with their run. Those of r21 come from the clean run of release 2.0 and hold for
2.1 as well, since r23 gave the same layout and the same sign-off figures. Release 1.2, metal ECO 1 on release 1.1, is rebuilt from commit ``3dcd473``, which
still holds ECO 1's patches, script and sign-off configuration.

Speed grades
============

The one layout is qualified as two parts, one for each speed grade. Each is signed off as a level
of its own, and both judge the same final database and GDS (``build/flow/results/6_final.*``).
Either grade may be placed in the chip from the same GDS, LEF, netlist, SPEF and Liberty views;
only the SDC and the clock that the chip gives the block differ.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - ``clk`` in ``func``
     - Configuration
     - Sign-off in r23 (release 2.1)
   * - ``maracaibo_rc``
     - 1.0625 GHz
     - 941 ps
     - ``signoff/maracaibo_rc.toml``
     - SIGNOFF PASS, and PASS with ``--release``
   * - ``maracaibo_rc_fast``
     - 1.15 GHz
     - 870 ps
     - ``signoff/maracaibo_rc_fast.toml``
     - SIGNOFF PASS, and PASS with ``--release``

The fast level's design file, ``build/fast/design.json``, is made by ``make`` from
``design.json`` with the core period set to 0.870 ns (``scripts/design_grade.py``), so that its
bench and power runs take that period. The GDS, LEF, netlist, SPEF and the timing models at SS and
FF are shared by both grades. Only the constraints differ, so the chip integrator picks the SDC of
its grade (see Hand-off views).

In release 2.0 the fast grade was not signed off: the bench's ``reset_sweep`` run swept a ring
reset over a fixed 64 core cycles after a core reset, which at 870 ps ended before the
configuration transfer that follows the core reset. Release 2.1 sizes every sweep of that run in
time from the transfer's length at the slowest alignment of the clocks (maracaibo-rc
specification, Crossings), and the pending list is empty at both grades. The RTL, constraints and
layout are those of 2.0.

Pins
====

Signal pins are on M4 on the east and west edges and on M5 on the north and south edges. The
``clk`` pin is on the north edge 1.98 um from the northwest corner, where the encoder's clock
spine taps it (the specification allows 5 um). The table below was printed from the final
database of r12 by ``scripts/pin_table.tcl`` (``make pin_table``). Release 2.0 places its pins
with the same floorplan constraints, and its table, printed from the final database of r21,
is the same as this one. Locations are pin centres in um, counted from the west end
of the north and south edges and from the south end of the east and west edges. A bus gives the
span of its bits, and the LEF gives every bit.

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

``clk`` runs at 941 ps or 870 ps in ``func``, by grade, and at 10 ns in scan shift. ``ring_clk``
runs at 10 ns in both modes and is asynchronous to ``clk``. Every register and SRAM clock pin is
reached through the block's own tree, so the chip delivers each clock to its pin only.

We give the arrival of the clock edge at the register and SRAM clock pins, counted from the clock
pin, for balancing against the neighbouring blocks. The latest and earliest sinks and the skew come
from our own clock check (late arrivals with the 5% derate), and the mean comes from the sign-off.
The tree is the same at both grades, and so are these figures.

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
     - 324.9
     - 271.0
     - 53.9
     - 277.9
     - r21
   * - ``clk``
     - FF
     - 204.6
     - 162.2
     - 42.4
     - 172.3
     - r21
   * - ``ring_clk``
     - SS
     - 138.4
     - 105.2
     - 33.3
     - 117.0
     - r21
   * - ``ring_clk``
     - FF
     - 89.7
     - 66.0
     - 23.7
     - 72.5
     - r21

The specification limits insertion delay to 350 ps and skew to 80 ps at both corners.

The neighbours' registers should be clocked at the block's mean arrival, not at its pin, because
the port budgets count from that mean. The registers on port paths sit within 24.0 ps of the
mean of ``clk`` at SS (sign-off, r21).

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
     - ``func`` at 941 ps
     - ``func`` at 870 ps
     - ``shift``
   * - Coefficients
     - ``s_coef_*``
     - West
     - 376.4 ps on ``clk``
     - 348.0 ps on ``clk``
     - 4 ns on ``clk``
   * - Frame commands
     - ``s_cmd_*``
     - West
     - 470.5 ps on ``clk``
     - 435.0 ps on ``clk``
     - 4 ns on ``clk``
   * - Row bit counts and decisions
     - ``s_bits_*``, ``m_dec_*``
     - East
     - 424.4 ps on ``clk``
     - 392.4 ps on ``clk``
     - 4 ns on ``clk``
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - North
     - 5 ns on ``ring_clk``
     - 5 ns on ``ring_clk``
     - 5 ns on ``ring_clk``
   * - Scan chains 0 to 2, scan enable
     - ``scan_in[2:0]``, ``scan_out[2:0]``, ``scan_en``
     - South
     - 376.4 ps on ``clk``
     - 348.0 ps on ``clk``
     - 4 ns on ``clk``
   * - Scan chain 3
     - ``scan_in[3]``, ``scan_out[3]``
     - South
     - 4 ns on ``ring_clk``
     - 4 ns on ``ring_clk``
     - 4 ns on ``ring_clk``

The budgets on ``clk`` in ``func`` are shares of the core period, so the neighbours keep their
part of the cycle at either grade: 40% for the coefficients and the scan ports, 50% for the frame
commands and 45.1% for the entropy-coder links. At 941 ps these are a fraction of a picosecond
tighter than the specification's 376, 470 and 424 ps. The shift budgets are 40% of the 10 ns
shift period. In ``func`` the scan ports get 40% of the core period, although ``scan_en`` is held
low there.

To turn a budget into a time at the pins, add the mean arrival of the clock, 277.9 ps for ``clk``
at SS in r21. A coefficient beat must then reach the west pins within that mean plus its budget
after the ``clk`` edge at the clock pin. An output is valid at the pin no later than the period,
less 28 ps of setup uncertainty and its budget, plus that mean. With the Liberty models the top
level needs no such sums, because their port arcs include the block's clock tree.

Resets
======

``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` the ring node on ``ring_clk``. Both are
active low and assert asynchronously at the pin. Each is released through a two-flop
synchronizer in its own domain, so release may come at any time. The pin must reach its
synchronizer within one core period of the grade (941 ps or 870 ps), which the SDC bounds
without a hold check.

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

Bits 7:0 of ``ID`` count the revisions that software can see: 1 in release 1.1 (0x52430001)
and 2 in release 1.2 (0x52430002). Releases 2.0 and 2.1 also read 0x52430002, because software
sees exactly the block of release 1.2, so ``ID`` tells neither release 2.0 or 2.1 from 1.2 nor one
grade from the other. Releases 2.0 and 2.1 are the same layout.

Configuration written on the ring is applied at the next frame start, and ``FULLNESS`` and
``COUNTERS`` are copies from the core. How long before a frame a write must reach the node, and
how old the values of a status read are, is given in maracaibo-rc interface, Register map.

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

Up to 32 decisions may be outstanding. That is about eleven rows more than 4K120 needs at
1.0625 GHz. When all 32 are in use, the input stalls at the next row end until a count returns.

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
     - 2,594
     - same
     - r21
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 2,595
     - inverted
     - r21
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 2,595
     - inverted
     - r21
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``ring_clk``
     - 384
     - same
     - r21

Every scan flop (``SDFHx1``) has only an inverting output, so the polarity at ``scan_out`` follows
the number of inversions along the chain, which the chain record of the scan stage counts. The
counts include the spare flops, each on a chain of its own clock (see Spare cells and metal-only
ECOs). The four flops of the two reset synchronizers have no scan twin and are on no chain. No
chain mixes clocks.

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

The sign-off measures the static IR drop inside the block, fed at every M9 strap, with every SRAM
active at 2.5 mW at 941 ps and at 2.71 mW at 870 ps. The specification allows 3% per rail.

.. list-table::
   :header-rows: 1

   * - Grade
     - VDD
     - VSS
     - Run
   * - 1.0625 GHz, 941 ps
     - 2.20% (13.9 mV)
     - 1.54% (9.7 mV)
     - r21
   * - 1.15 GHz, 870 ps
     - 2.38% (15.0 mV)
     - 1.66% (10.5 mV)
     - r21

On the workload at SS, SRAMs included, the block drew 24.0 mW at 941 ps and 25.9 mW at 870 ps
in r21. The chip grid's drop down to the M9 straps adds to the block's own, so the chip's budget
must leave room for it.

.. list-table::
   :header-rows: 1

   * - Case
     - At 941 ps
     - Ratio
     - At 870 ps
     - Ratio
     - Limit
   * - Full load, two coefficients every cycle (``workload``)
     - 5.810 mW
     - 100%
     - 6.260 mW
     - 100%
     -
   * - 4K30 input rate (``rate4k30``)
     - 1.528 mW
     - 26.3%
     - 1.629 mW
     - 26.0%
     - 35%
   * - Idle, configured, no beats (``idle``)
     - 0.535 mW
     - 9.2%
     - 0.552 mW
     - 8.8%
     - 15%

The table gives standard-cell power at SS, 0.63 V, 100 C with the named bench run's activity, from
r21. Leakage is the same at both grades, while full load is lower at 941 ps, so idle takes its
larger share there. The ``rate4k30`` run is defined in cycles, so at 870 ps it offers 8% more
coefficients a second than 4K30. The SRAM power rests on the SRAM's typical-only model, so it is
an estimate, and so are the total power and the IR drop that include it.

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

The base layers carry spare groups for fixes that change only metal and vias, 89 groups of ten
cells in r21. Each group has two ``INVx2``, one each of ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x1`` and ``BUFx4``, a scan flop ``SDFHx1`` and a ``TIELOx1``. All are RVT. The
tie cell holds every gate input and the flop's D low, and the gate outputs are open. The gates
and the tie cell are on no scan chain and no clock net. Every spare is dont_touch in the database.
The cells are named ``spare_<group>_<index>``, the flop ``spare_<group>_flop``, the tie cell
``spare_<group>_tie`` and its net ``spare_<group>_low``, so the DEF and the netlist list them.

The spare flop is a working scan flop, so a register change can be made in metal and full scan
still holds after it.

* Its clock is the one that most of its 16 nearest registers use, which is a region's gated
  clock, or ``ring_clk`` beside the ring node.
* Its SE is on the scan enable net of the nearest scan flop, which traces back to ``scan_en``.
* It is stitched into a chain of its own clock (``flow/scan_stitch.tcl``), so its QN already
  drives the next scan input.

In r21, 39 spare flops are on the control region's gated clock, 37 on the lanes region's, 9 on
the ingest region's and 4 on ``ring_clk``.

The groups follow the logic. They are shared out over 20 um bins by the final cell density of
r17's database, hold and clock buffers included (``flow/spare_density.txt``, written by
``scripts/spare_density.tcl``, and by ``make spare_density DENSITY_RUN=NAME`` from another run).
Each bin gets groups by its share of those cells, and at least one where it holds cells, so the
lane stripes and the controller hold the most. Our floorplan check requires a group within 20 um
of every 10 um tile with 20 cells or more. Clock gates are not among the spares, so a change that
needs a new clock gate needs a new base.

A metal-only fix on the final database takes these steps:

1. Read ``6_final.odb`` and the final SPEF for each corner.
2. Run ``global_route -start_incremental``. The fillers stay, because no cell is added or moved.
3. Clear dont_touch on the chosen spares and their tie net, disconnect their inputs from the tie
   net, and connect them to the nets of the fix. A spare flop keeps its clock, scan enable and
   place on its chain. Only its D leaves the tie net, and its QN takes the new loads beside the
   next scan input.
4. Destroy the wire of every net whose pins changed (``odb::dbWire_destroy``), then run
   ``global_route -end_incremental`` and ``detailed_route``.
5. Sign off each grade with a configuration that includes the grade's own and adds a
   ``[frozen]`` table with ``keep = ["base_layers", "pins", "outline"]`` and the start database,
   as ECO 1's configuration did for release 1.2.

The block's own hold ECO (``flow/eco.tcl``) routes in the same way after it adds buffers. Where
it buffers a pin of a spare flop, it clears the flop's dont_touch for that insertion only and
then sets it again, because ``insert_buffer`` refuses a pin of a dont_touch cell (RSZ-3017). A
later fix that buffers a spare flop's pin must do the same.

Metal ECO 1 made release 1.2 in this way on the final database of release 1.1 (r16, r17), with
17 spare cells for the ratio floor and three for the metal revision. Its patches, gate list,
script and configuration are kept at ``3dcd473`` and are no longer in main. Release 2.0 has both
changes in its RTL, so none of its spares is used.

A change that needs a clock gate, or more logic than the groups near it hold, needs a new base.

Hand-off views
==============

``make handoff`` builds every view from the final database of ``make signoff`` into
``build/handoff`` and then loads each view in the tool that would use it. At each grade the SS
session reads the ``func`` constraints and the FF session the ``shift`` constraints, so that every
file is read. The target fails when a load fails, when the LEF or a timing model does not match
the netlist's ports, or when the check of drivers without parasitics passes on a SPEF from which
one net was removed. The views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner, mode and grade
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
     - ``func`` and ``shift``, 1.0625 GHz (941 ps)
   * - ``maracaibo_rc_fast_func.sdc``, ``maracaibo_rc_fast_shift.sdc``
     - Clocks at the ports, port budgets and exceptions with their reasons
     - ``func`` and ``shift``, 1.15 GHz (870 ps)

Notes on the views:

* Every view but the SDC serves both grades. The SDC files of a grade carry its core period, the
  port budgets as shares of it, and the one-period bound on the reset inputs and the crossings.
* ASAP7 has one set of extraction rules, so the two SPEF files carry the same parasitics. Only
  the cell views differ between the corners.
* Each timing model is written in a session with only its own corner loaded, and from constraints
  without input drivers or derates, so that the top level applies its own. The models carry the
  clock tree as its shortest and longest path: 230.4 and 293.3 ps for ``clk`` and 84.5 and
  120.8 ps for ``ring_clk`` at SS, and 141.3 and 188.0 ps and 54.9 and 80.5 ps at FF (rising
  edge, no derate, r21). The models have no supply pins, and the LEF carries them.
* The SDC files are plain SDC, with every variable and helper of the flow resolved. They name the
  register nearest the mean clock arrival as ``-reference_pin`` of every budget, so they are read
  with the netlist, not with the models. In ``shift`` that register and its mean are taken over
  the ungated registers only (263.6 ps for ``clk`` at SS, r21), because OpenSTA passes no clock
  edge through a clock gate whose test enable is held high.
* The SRAM has only a typical view. No port arc passes through an SRAM, because every port is
  registered beside its pin.
* The netlist no longer has the 133 ``INVx1`` cells without loads that releases 1.x had in
  ``u_config_cdc``, because the crossing's unread output ``config_received`` was removed from the
  RTL.
* The worst hold slack inside the block is +12.0 ps at FF at both grades (sign-off, r21), with
  the clock pin driven by a ``BUFx4_ASAP7_75t_R``. The block is signed off with at least 10 ps of
  hold slack, because hold inside an ASAP7 block has read 4 to 6 ps worse in flat chip timing,
  from the chip's clock-pin slew and edge parasitics. The block has not been timed flat inside a
  chip, so the top should still time it flat at FF (netlist and SPEF) as well as with the model.
