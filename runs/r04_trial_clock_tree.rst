r04: trial clock tree on the placed design
==========================================

The flow has no clock-tree stage yet. To size one, we built trial trees on a copy of a six-lane
placed database with ``clock_tree_synthesis`` (BUFx12, M5 clock wire RC, estimated parasitics)
and read them with ``scripts/clock_report.tcl``. These figures are estimates from placement
parasitics.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion max at SS (ps)
     - skew at SS (ps)
     - insertion max at FF (ps)
     - skew at FF (ps)
   * - stock settings
     - 539.6
     - 69.0
     - not measured
     - not measured
   * - port buffer in buffer A's channel, SRAM gates ICGx4, other gates ICGx3
     - 440.7
     - 64.1
     - 267.3
     - 36.2

The worst sink splits into 55 ps from the port to the root, 304 ps of trunk, 29 ps in the clock
gate and 54 ps of leaf, against the specification's budget of 45, 165, 70 and 25 ps. The tool
places its root in the middle of the die and its latency balancing then adds two to six delay
buffers, so the trunk is twice its budget. The SRAM clock gates in ``rc_sram`` are ICGx1 and drive
a 25 fF macro pin with 388 ps of slew at SS until they are upsized.

The insertion limit of 350 ps is missed by about 90 ps on the best trial tree, and skew meets 80 ps.
``clock_tree_synthesis -no_insertion_delay`` removed the delay buffers but raised skew to 170 to
220 ps. Share of flops behind a clock gate on the same database: 8,798 of 8,944 (98.4%). SLVT
share: 0%.
