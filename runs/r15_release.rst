r15: release run of 1.1
=======================

Run r15 is the clean run that release 1.1 rests on. It was made in a fresh clone at commit
``6ff5477``, with ``build`` linked to an empty cache folder, and was not stopped or resumed:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
   signoff run signoff/maracaibo_rc.toml --release -j 8 --out build/signoff-release
   signoff run signoff/maracaibo_rc_eco.toml --only frozen --out build/signoff/eco_frozen
   make hold_buffers
   make handoff THREADS=4

``make signoff`` ran the flow from synthesis to GDS, then ``signoff run`` with every check in both
modes, which wrote ``runs/signoff.csv``, then the own checks. The other commands ran after it on
the same build, the ``--release`` run beside the frozen check, ``make hold_buffers`` and
``make handoff``.

.. code-block:: text

   Spare cells: 102 groups of 8 cells and a tie cell, 918 cells beside 52775 placed cells, in 50 bins of 20 um
   worst slack max 0.41    worst slack min 10.05                    (global route)
   [INFO DRT-0199]   Number of violations = 0.                      (detailed route)
   Vt swap: 16297 of 19023 cells to RVT, 2726 swaps undone in 10 passes
   Vt swap: standard-cell leakage at SS 0.3777 -> 0.1452 mW (61.6% less)
   ECO start: worst setup 20.3 ps, worst hold 0.9 ps
   ECO: 32 endpoints under the hold margin of 14 ps
   ECO hold pass 3: 1 buffers, 0 endpoints still under 14 ps, worst hold 14.0 ps, worst setup 20.3 ps
   ECO: 35 buffers added, 0 start cells moved, 64 nets to reroute
   ECO: 76047 of 76145 fillers put back, 118 new ones in 35 gaps
   [INFO DRT-0199]   Number of violations = 0.                      (ECO route, fifth pass)

   make signoff:
   PASS  ir           2 of 2 items passed, 721 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS maracaibo_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS / RESET XCHECK PASS / CLOCK PASS / SHARES PASS / POWER RATIO PASS
   own checks passed

   signoff run signoff/maracaibo_rc_eco.toml --only frozen:
   PASS  frozen       4 of 4 items passed, 101 s
   figures: cells_added=35 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=88

.. code-block:: text

   signoff run --release (15.4 min, beside the frozen check and make handoff):
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maracaibo_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make handoff (5.6 min):
   maracaibo_rc_ss matches the netlist: 200 ports, each with its direction
   maracaibo_rc_ff matches the netlist: 200 ports, each with its direction
   maracaibo_rc.lef matches the netlist: 200 signal pins, supply pins on M8 and M9, obstructions on M1,M2,M3,M4,M5,M6,M7
   Unannotated drivers by class: 1076 unannotated, 0 partially unannotated
   Every driver without parasitics is a tie cell output or unloaded
   Rejected unannotated driver: _07_/Y (AND2x2_ASAP7_75t_R) drives net _00_ with 4 loads   (bad-input run)

The clock report put every segment of the latest sink within the budget that the specification
now gives (41.3, 232.1, 50.0 and 3.4 ps against 45, 240, 55 and 10 ps at SS).

``make check_floorplan`` passed on the placed database: the spares are 1.74% of the other cells,
every tile of logic has a group within 10.9 um, and no bin has more than 887 cells for each group
against 517 on average. Run on the final database, where the rule is not set, the spares are
1.69% of the other cells and the reach is 10.8 um, but the bin at the west pins (2 to 22 um east,
42 to 62 um north) holds 1,203 cells for its one group, 2.3 times the average of 531. Hold and
clock buffers, 368 of them, join that bin after placement, most of them on the input ports'
hold paths. The utilization item fails there too, since it counts fill.

r15 built what r14 built, except that the spare cells' supply pins are now on VDD and VSS. Its
synthesized, scan and final netlists are equal to r14's byte for byte, and every stage log gave the
same figures. The ECO in the release run itself adds buffers on the routed and extracted database,
and sign-off's routing and DRC checks pass on the result, so no separate ECO build was needed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.0)
     - r15 (release 1.1)
     - limit or goal
   * - setup at SS, sign-off
     - +20.1 ps
     - +20.3 ps
     - 0, goal 10 ps
   * - hold at FF, sign-off
     - +4.5 ps
     - +14.0 ps
     - 0, goal 10 ps
   * - hold buffers: shift hops within a leaf / between leaves / at a scan port / shared
     - 0 / 269 / 12 / 9
     - 2 / 287 / 16 / 9
     -
   * - hold buffers: data from input ports / between registers
     - 347 / 479
     - 351 / 499
     -
   * - hold buffers in all (ECO)
     - 1,116 (none)
     - 1,164 (35)
     -
   * - placed cells: function / spare
     - 54,468 / 0
     - 54,516 / 918
     - about 50,000, spares 1% to 2%
   * - cell area (sign-off)
     - 7,909 um2
     - 8,005 um2
     -
   * - utilization, cells and macros (sign-off)
     - 57.7%
     - 58.1%
     - 70%
   * - clock insertion at SS (own check)
     - 329.2 ps
     - 326.8 ps
     - 350 ps
   * - clock skew at SS / FF (own check)
     - 58.6 / 43.4 ps
     - 55.2 / 40.1 ps
     - 80 ps
   * - standard-cell leakage at SS after the Vt swap
     - 0.1446 mW
     - 0.1452 mW
     -
   * - leakage at TT, SRAMs included (sign-off)
     - 0.950 mW
     - 0.950 mW
     -
   * - full load / 4K30 / idle, standard cells at SS (own check)
     - 5.596 / 1.420 / 0.447 mW
     - 5.597 / 1.422 / 0.448 mW
     -
   * - 4K30 and idle against full load
     - 25.4% / 8.0%
     - 25.4% / 8.0%
     - 35% / 15%
   * - total power on the workload, SRAMs included (sign-off)
     - 23.78 mW
     - 23.78 mW
     -
   * - static IR drop, VDD / VSS (sign-off)
     - 2.03% / 1.71%
     - 2.04% / 1.71%
     - 3%
   * - wire length (sign-off)
     - 270,919 um
     - 271,743 um
     -
   * - ECO: cells added / moved / removed, nets rerouted
     - none (two Vt swaps)
     - 35 / 0 / 0, 88
     -

Cell area grew by 96 um2, with the 918 spares, the ECO's 35 buffers and 13 more hold buffers from
the tree and global route. The spares' leakage is within the rounding of the power figures,
because every spare is RVT with its inputs held low.

Time taken
----------

Wall-clock times on the 15-core machine, with ``make signoff`` alone on it until the ``--release``
run started beside the own checks.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 1.0 min
   * - floorplan, power grid, global and detailed placement with the spares
     - 4.2 min
   * - scan stitching
     - 0.7 min
   * - clock tree with repair
     - 4.9 min
   * - global route with repair
     - 5.1 min
   * - detailed route
     - 22.7 min
   * - Vt swap with its extraction
     - 2.9 min
   * - hold ECO with its extraction and route
     - 16.1 min
   * - final database and GDS
     - 1.4 min
   * - ``signoff run``, every check (8 jobs), and the own checks
     - 25.0 min
   * - ``make signoff`` in all (peak memory 22.3 GB)
     - 83.7 min

Not checked
-----------

- The hold margin was not measured in flat timing inside a chip.
- No fix with the spare cells was made.
- The spares are placed by the cells of the placed database, so the west pin bin has fewer spares
  for its cells on the final database than the rule allows at placement.
- The cause of DRT-1231 is taken from the r13 trial in r14. The run that fixed it changed the fill
  and nothing else, but no trial restored the fill for that one flop alone.
