r01: first synthesis and the lane count
=======================================

We synthesized the whole RTL with six lanes, first with a quick Yosys script (generic ABC mapping
to the ASAP7 RVT SS cells) and then with the flow's ORFS synthesis (``make synth``, hierarchical,
no adder map, LVT and RVT).

.. code-block:: text

   quick Yosys, flat:     52002 cells   8857 DFFHQNx1   310 ICGx1   6 fakeram_256x64
   ORFS synth_stat.txt:   67257 cells   (controller 17444, one lane 6,466 with its two
                          quantizers, level statistics and estimator)

The flow's mapping costs more cells than the quick one, because the lanes' products and sums are
written as carry-save trees and the flow keeps them for speed. Placement added little: the placed
count of a six-lane run was 67,925 against 68,323 synthesized (scan-input ties and repair buffers
on one side, removed synthesis buffers on the other).

Each lane costs about 6,500 cells and the rest of the block about 28,000, so the placed count is
about 28,000 + 6,500 x LANES:

.. list-table::
   :header-rows: 1

   * - LANES
     - estimated placed cells
     - distance from 50,000
   * - 4
     - 54,000
     - 4,000
   * - 5
     - 60,500
     - 10,500
   * - 6
     - 67,000
     - 17,000

We set ``LANES`` to 4 (offsets -1 to +2). The controller is the largest unit outside the lanes,
mostly its 32-entry outstanding-decision table and the two ratio multipliers; a smaller
controller would move the choice towards five lanes, and the table is listed as open.

Not checked: the cell count of a four-lane run is taken from r05, not from this estimate.
