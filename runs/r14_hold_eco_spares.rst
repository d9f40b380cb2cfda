r14: hold margin, a routable ECO and spare cells
================================================

Run r14 was the first full run of the 1.1 changes: spare cell groups after placement repair, the
leakage Vt swap moved ahead of the ECO, and an ECO that adds hold buffers on extracted parasitics.
It was ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
``aeaf0da``, with ``build`` linked to an empty cache folder. The clone was moved to commit
``fd37aae`` while the detailed route ran, before the ECO stage began. That commit changed only
``flow/eco.tcl`` (the filler restore below), the ECO footprint configuration and the
specification, so every stage up to the routed database is that of ``aeaf0da``.

Where hold is won
-----------------

Before the changes we compared r13's hold at FF, endpoint by endpoint, after a global route of its
global-route database (``make hold_endpoints HOLD_DB=.../5_1_grt.odb HOLD_PARASITICS=grt``) and
on its final database with the final SPEF, both with the flow's constraints (``scan_en`` free).
``scripts/hold_compare.py`` then took every endpoint under 40 ps on the final database:

.. code-block:: text

   class                      final   under    mean   worst
   shift hops                  7430      11    +6.3    -9.1
   port paths                   199      15    -1.7   -18.6
   data between registers      1019       2    +6.4    -3.7
   endpoints under 14 ps in the earlier stage: 211

Here ``under`` counts the endpoints under 14 ps on the final database, and ``mean`` and ``worst``
give the final slack less that at global route. Port paths start at ``scan_in`` or
``ring_in_data``. Shift hops and data paths gain hold on average, because the Vt swap slows them.
Port paths lose it, up to 18.6 ps, because their input delay follows the mean register clock
arrival, which moves once the clock wires are extracted. A global-route margin of 20 ps would have
reached the 5,039 endpoints that read under 20 ps there, to mend 28. The margins of the tree and
global route therefore stay at 10 ps, and the ECO mends what extraction shows, to 14 ps in the
flow's own timing. The 4 ps above the goal of 10 ps cover the gap between the flow and sign-off on
port paths (r13's ``scan_in[0]`` path read 6.8 ps in the flow and 4.5 ps at sign-off).

The ECO
-------

The ECO takes every endpoint under the margin and puts a ``BUFx2`` RVT buffer in front of its own
pin, one a pass, until it reaches the margin. It skips an endpoint with less than 80 ps of setup
slack, and none was skipped in r14. Every placed cell is locked during legalization, so only the new buffers
move, and only the nets whose pins changed lose their wires.

A trial on r13's database found the cause of DRT-1231. The route stopped in its third pass on
``u_ring_node/weight0[10]`` SI again, with no new buffer within 2 um of that flop. The ECO
had removed every filler and filled the die afresh, and ``filler_placement`` takes each filler's
Vt from its neighbours. After the Vt swap, many fillers changed from LVT to RVT, so the cells
beside them had new neighbours, and so new pin access. The router did not find an access point for
that pin, which already had a wire. The ECO now puts every filler back where it was, and fills
anew only the gaps that new buffers landed in. We did not look further into why the changed
neighbour removed this pin's access.

.. code-block:: text

   Vt swap: 16297 of 19023 cells to RVT, 2726 swaps undone in 10 passes
   Vt swap after: worst setup 20.3 ps at SS, worst hold 0.9 ps at FF, standard-cell leakage 0.1452 mW at SS
   ECO start: worst setup 20.3 ps, worst hold 0.9 ps
   ECO: 32 endpoints under the hold margin of 14 ps
   ECO hold pass 3: 1 buffers, 0 endpoints still under 14 ps, worst hold 14.0 ps, worst setup 20.3 ps
   ECO: 35 buffers added, 0 start cells moved, 64 nets to reroute
   ECO: 76047 of 76145 fillers put back, 118 new ones in 35 gaps
   [INFO DRT-0199]   Number of violations = 122.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.        (fifth pass)

The ECO stage took 14 minutes, with its extraction. ``signoff run
signoff/maracaibo_rc_eco.toml --only frozen``, which compares the final database with the one
the ECO started from, passed placement, clock tree, pins and outline, and measured:

.. code-block:: text

   figures: cells_added=35 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=88

The router rerouted 24 nets beyond the 64 that the ECO opened, to clear its own violations.

Result
------

``signoff run`` failed two checks, grid and IR. Every spare cell had its supply pins on no net
(1,836 pins). The spare stage set the cells dont_touch before ``global_connect``, and a
dont_touch cell takes no new connection. IR drop could not count their current, so it failed too.
Every other check passed, hold at FF was +14.0 ps and setup at SS +20.3 ps, and every own check
passed. The supply pins are now joined before the cells are made dont_touch, and the floorplan
check fails on a spare supply pin that is on no net (it failed so on r14's placed spares). The
release run is r15.

The clock report put the latest sink on a lane flop, with 41.3 ps to the root buffer, 232.1 ps of
trunk to its stage gate, 50.0 ps in the gate and 3.4 ps of leaf (326.8 ps). The segment budget in
the specification was derived again from this tree.

Hold buffers by class (``make hold_buffers``):

.. list-table::
   :header-rows: 1

   * - class
     - r13
     - r14
     - of which by the ECO
   * - shift hop within one leaf
     - 0
     - 2
     - 2
   * - shift hop between leaves
     - 269
     - 287
     - 12
   * - shift hop at a scan port
     - 12
     - 16
     - 4
   * - shift hop shared with data
     - 9
     - 9
     - 0
   * - data from an input port
     - 347
     - 351
     - 4
   * - data between registers
     - 479
     - 499
     - 13
   * - all
     - 1,116
     - 1,164
     - 35
