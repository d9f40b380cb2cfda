Runs
====

One row for each run that decided something. Setup figures are at SS (0.63 V, 100 C) with the
constraints of ``constraints/func.sdc``, ideal clocks and placement parasitics; no run has a clock
tree, routing or GDS yet, so hold, overflow and DRC are not measured.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - LANES
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - r02, before
     - detailed placement
     - 6
     - -238.8
     - -47.0
     - not measured
     - not measured
     - not measured
     - about 70,000
     - not recorded
   * - r02, after
     - detailed placement
     - 6
     - +41.5
     - 0
     - -10 (ideal clocks)
     - not measured
     - not measured
     - 67,925
     - not recorded
   * - r05
     - detailed placement
     - 4
     - +86.7
     - 0
     - not measured
     - not measured
     - not measured
     - 53,876
     - 12,036 (with macros)

Records: ``r01_first_synthesis.rst`` (cell counts and the lane count), ``r02_first_placement.rst``
(controller arithmetic), ``r03_row_end_drain.rst`` (bench drain bound),
``r04_trial_clock_tree.rst`` (insertion estimate), ``r05_four_lanes.rst`` (the placed design of
record).
