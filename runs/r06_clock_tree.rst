r06: clock tree stage
=====================

The first tree from ``clock_tree_synthesis`` on the scan-stitched database had about 195 ps of skew
at SS. The log showed the cause: the tree builder puts the 309 clock gates on one tree ("for
macros", 609 sinks once the gates are cloned) and the 144 ungated registers on a second, and its
balancing left the ungated registers about 170 ps early. Under each gate it also built its own
buffer levels (path depth 2 for 11 registers).

We changed four things in ``flow/cts.tcl``, each read from the trial trees' reports:

- Every gate with more than 16 registers is cloned, one clone for each group of at most 16 (groups
  by halving the registers' bounding box), and every register gate becomes ICGx4. The tree is built
  with ``-clk_nets {clk ring_clk}``, so no buffers go below a gate.
- The ungated registers are moved to the nearest leaf of the gates' tree, behind one BUFx4 that
  stands in for the gate's delay, and the emptied register tree is removed.
- The root buffer is moved next to its port. In the middle of the die it left 150 um of wire on the
  port's driver, 136 ps at SS.
- SRAM gates are ICGx4 (they were ICGx1 and gave 388 ps of slew at the macro pin in r04).

Figures from ``scripts/clock_report.tcl`` on the stage's database with placement parasitics, clock
``clk``, SS, late arrivals from the port:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
     - root (ps)
     - trunk (ps)
   * - gates cloned, no buffers below gates, ungated registers on the leaves, root mid-die
     - 369.8
     - 101.8
     - 136.3
     - 156.1
   * - as above, root at the port, two BUFx4 for the ungated registers
     - 341.2
     - 91.1
     - 48.7
     - 290.8 (ungated sink)
   * - as above, one BUFx4 (committed)
     - 323.4
     - 73.3
     - 48.7
     - 204.0

At FF the committed tree reads 209.8 ps and 46.6 ps. After the tree the stage repaired hold at both
corners with scan enable free and inserted 3,452 hold buffers, most of them on shift links between
neighbouring flops:

.. code-block:: text

   [INFO RSZ-0046] Found 2748 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3452 hold buffers.
   Design area 12372 um^2 58% utilization.
   worst slack max 15.49
   worst slack min 8.87

Setup margin fell from 86.7 ps (r05, ideal clocks) to 15.5 ps. The worst paths are still in the
controller, and their launching scan flops (SDFHx1) drive 17 fF with 169 ps of slew.

Open: the wire from a moved root to the first level of the tree shows 136 ps of slew at SS at that
buffer's input. These are estimates from placement; the routed figures are in the full run's
record.
