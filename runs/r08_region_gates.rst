r08: region clock gates, lane stripes and leaf-order chains
=============================================================

The RTL with the three region gates (ingest, lanes, control) and the input holding registers went
through the whole flow once, on 8 threads from the tree stage on, before the scripts of the tree
stage were final. The outline was the frozen one, the lanes sat in their stripes during placement,
and the chains were stitched in leaf-gate order. No ``signoff run`` was made on this database. It
decided whether the gating reaches the power ratios and whether the tree can hold skew and
insertion with a gate near the root.

Synthesis gave 54,259 cells (11,370 um2). Each lane stripe came out at 55.5% to 56.3% with no cell
outside. Placement met timing (+30.8 ps at SS before the chains, the worst path from
``u_controller/head_reload``, an SDFHx1 whose output also drives 29 loads through two buffers).
From here on the repair may size scan flops up to SDFHx4.

.. code-block:: text

   Clock gates: 3 region, 6 SRAM, 303 leaf
   Subtree u_lanes_region/u_gate/u_icg: mean arrival 269.7 ps
   Subtree u_ingest_region/u_gate/u_icg: mean arrival 264.5 ps
   Subtree u_control_region/u_gate/u_icg: mean arrival 275.6 ps
   Subtree clk_branch_buffer: mean arrival 271.4 ps
   [INFO GRT-0096] Final congestion report: Total 2788740 467752 16.77%  0 / 0 / 0
   ECO: no setup or hold miss, nothing to change
   worst slack max 23.06        (final database, SS, extracted)

The tree drove 303 leaf gates instead of run B's 636 gate pins. Estimated from placement after
the tree, skew was 59.5 ps at SS and 53.2 ps at FF, and insertion 352.9 ps at SS, 2.9 ps over the
specification's 350 ps. The trunk to the stage gates read 246.6 ps against its 165 ps budget.
The tree stage was still being tuned at this point, and its next version read 52.3 ps of skew and
348.7 ps of insertion on the same placement (estimated, not routed).

Hold buffers fell from 3,785 in run B's final database to 1,492 after global route, counted by
``scripts/hold_buffers.tcl``. Shift hops between leaves needed 301 buffers on 496 hops, where run
B needed 2,812 on 4,385. No shift hop within a leaf needed one.

Power
-----

``scripts/power_ratio.py`` on the final netlist and SPEF, standard cells at SS 100 C, each run
with the activity of its own bench run over its window (100% of pins annotated):

.. list-table::
   :header-rows: 1

   * - run
     - run B, mW
     - r08, mW
     - r08 share of full load
     - limit
   * - idle
     - 2.089
     - 0.711
     - 11.7%
     - 15%
   * - 4K30 (``rate4k30``)
     - 2.900
     - 1.701
     - 28.0%
     - 35%
   * - full load (``workload``)
     - 6.847
     - 6.068
     -
     -

.. list-table:: By group, mW (internal, switching and leakage together)
   :header-rows: 1

   * - run
     - group
     - run B
     - r08
   * - idle
     - clock
     - 1.488
     - 0.229
   * - idle
     - registers
     - 0.344
     - 0.237
   * - idle
     - logic
     - 0.257
     - 0.245
   * - 4K30
     - clock
     - 1.630
     - 0.526
   * - 4K30
     - registers
     - 0.782
     - 0.693
   * - 4K30
     - logic
     - 0.488
     - 0.482
   * - full load
     - clock
     - 2.219
     - 1.465
   * - full load
     - registers
     - 2.816
     - 2.775
   * - full load
     - logic
     - 1.812
     - 1.829

Leakage is now most of idle (0.461 of 0.711 mW). The clock group fell by 1.26 mW at idle, as the
region gates stop the tree above the stage gates. The ``rate4k30`` case holds 364 4x4, 57 8x8, 27
16x16 and 8 32x32 blocks, and the RTL bench measured the gates open for 41.7% (ingest), 22.5%
(lanes) and 3.2% (control) of its window.

What failed
-----------

The balancing buffers of the tree stage had the same names as the nets they drove. OpenSTA then
read 372 SPEF nodes of those nets as pins of the buffers (``STA-1652 ... pin
ingest_clk_delay1:12 not found``), and Verilator refused the final netlist (``Found definition
of 'ingest_clk_delay1' as a CELL but expected a variable``). The buffers now get a name of their
own. The power figures above were taken on a copy of the netlist with the five buffers renamed,
so the SPEF of those five clock nets was not read, and they are estimates for that reason.
Sign-off, the own clock check on the SPEF, scan shift and the reset check were not run on r08.
