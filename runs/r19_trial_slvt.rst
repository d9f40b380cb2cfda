r19: trial at 870 ps with the speed swap
========================================

Run r19 took r18's design through the whole flow at 870 ps with SLVT brought in by the speed
swap (``flow/speed_swap.tcl``), to see whether the swap closes the fast grade and what it costs
in leakage before the budget was committed. It ran in a scratch build of the working tree of
commit ``da5726f`` with the SLVT changes of ``159ae95``, without the spare flops, 6 threads. It
was stopped during the hold ECO's reroute, because the clean run r20, started later with the
spare flops, had overtaken it.

Stage by stage
--------------

.. code-block:: text

   stage                       SLVT cells   setup (ps)   hold (ps)   hold buffers
   placement, swap at 60 ps        510         +63.0      (ideal)
   scan stitching                  510         +43.2      (ideal)
   clock tree, swap at 30 ps       613         +37.7       +7.7          1,129
   global route, repaired          613          +9.9      +10.1             63
   detailed route                                            0 violations
   Vt stage, swap at 20 ps       1,618         +20.1       +0.5
   hold ECO, 53 buffers                        +20.1      +14.0

Against r18, where LVT and RVT alone gave -10.1 ps after the tree and +0.2 ps after the
global-route repair, the swap at placement kept the three cones of r18 (the ratio multiplier,
the reader's pointer and the history clear) above 30 ps through the tree.

The Vt stage's count of 1,618 includes the SLVT fillers and decaps that the fill puts beside
SLVT cells: the swap at 20 ps turned only 10 more cells, and the logic cells in SLVT numbered
about 800. The budget is therefore counted on more than the logic cells, which leaves it
conservative. The leakage recovery took 14,146 of 19,403 candidates to a higher Vt, and
standard-cell leakage at SS fell from 0.4108 mW to 0.1910 mW.

The swap after the global-route repair
--------------------------------------

A swap at 25 ps after the global-route repair stopped the stage twice:

.. code-block:: text

   Speed swap: 168 cells to SLVT, 781 SLVT cells of a budget of 4000
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 41 EST-0104

``replace_cell`` on global-route parasitics left them inconsistent for the hold repair that
follows, both with a new ``estimate_parasitics -global_routing`` and with an incremental route
around the swap. The swap at that stage was dropped. The routed database's swap on extracted
parasitics covers the same paths.

Idle power at 941 ps before the budget
--------------------------------------

The idle check at 941 ps ran on the tree's database (613 SLVT cells, before the leakage recovery,
parasitics estimated from placement) with the bench of the 941 ps grade:

.. code-block:: text

   idle / workload          12.0%   limit 15%   PASS
   rate4k30 / workload      28.2%   limit 35%   PASS
   POWER RATIO PASS (estimate)

Its leakage was 0.519 mW of the idle run's 0.707 mW, against a full load of 5.880 mW. The leakage
recovery after routing takes off about half the leakage (above), so the budget of 4,000 cells was
kept. r20 measures the ratios on the final database at both grades.

The Vt stage on a known database
--------------------------------

The new Vt stage was also run alone on release 1.2's routed database at 870 ps, with the SLVT
views added to a copy. The swap took 791 cells to SLVT and lifted the worst path from -43.7 ps to
+20.4 ps, and the recovery then took 13,725 cells to a higher Vt, ending at +20.5 ps setup and a
leakage of 0.2043 mW against 0.3777 mW before. A first attempt without the SLVT views in the
database crashed in ``swapMaster``, since the twin had a Liberty view and no LEF master.

Not run
-------

r19 has no final database, sign-off or own checks.
